// Long run of the top that carries COMPLETED past bit 20
module rpk_count_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int BLOCKS = 4;
  localparam int ENTRIES = 32;
  localparam int BEATS = 16;

  localparam bit [11:0] IDLE_LIMIT = 12'h008;
  localparam bit [11:0] STATUS = 12'h00C;
  localparam bit [11:0] COMPLETED = 12'h020;

  // Each key beat of eight lanes with a key of its own becomes one destination
  // warp, closed by an idle limit of one cycle. 65,540 warps a block then give
  // 2^20 + 64 completions, one every two cycles.
  localparam int WARPS = 65540;
  localparam int KEY_BEATS = WARPS * BLOCKS * 4;
  localparam int CYCLE_LIMIT = 3000000;
  localparam int STALL_LIMIT = 5000;
  localparam int READ_INTERVAL = 65536;

  // clocks
  real period_ns = 0.83333;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial forever #5.0 test_clk = ~test_clk;

  // design ports
  logic rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [39:0] scan_out;

  logic [BLOCKS-1:0] in_valid = '0;
  logic [BLOCKS-1:0] in_ready;
  logic [BLOCKS-1:0] in_first = '0;
  logic [511:0] in_data [BLOCKS];
  logic [127:0] in_key [BLOCKS];
  logic [7:0] in_mask [BLOCKS];
  logic [BLOCKS-1:0] out_valid;
  logic [BLOCKS-1:0] out_ready = '0;
  logic [511:0] out_data [BLOCKS];
  logic [7:0] out_lane_valid [BLOCKS];
  logic [23:0] out_slot [BLOCKS];
  logic [15:0] out_group [BLOCKS];
  logic [15:0] out_record [BLOCKS];

  logic ws_rel_valid = 1'b0;
  logic ws_rel_ready;
  logic [4:0] ws_rel_entry = '0;
  logic ws_flush_ready;
  logic ws_done_valid;
  logic ws_done_ready = 1'b0;
  logic [4:0] ws_done_entry;
  logic [15:0] ws_done_key;
  logic [5:0] ws_done_count;
  logic ws_drop_valid;
  logic ws_drop_ready = 1'b0;

  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;

  initial
    for (int b = 0; b < BLOCKS; b++) begin
      in_data[b] = '0;
      in_key[b] = '0;
      in_mask[b] = '0;
    end

  rpk_top dut (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .test_clk          (test_clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (40'd0),
    .scan_out          (scan_out),
    .pb0_in_valid      (in_valid[0]),
    .pb0_in_ready      (in_ready[0]),
    .pb0_in_first      (in_first[0]),
    .pb0_in_data       (in_data[0]),
    .pb0_in_key        (in_key[0]),
    .pb0_in_mask       (in_mask[0]),
    .pb0_out_valid     (out_valid[0]),
    .pb0_out_ready     (out_ready[0]),
    .pb0_out_data      (out_data[0]),
    .pb0_out_lane_valid(out_lane_valid[0]),
    .pb0_out_slot      (out_slot[0]),
    .pb0_out_group     (out_group[0]),
    .pb0_out_record    (out_record[0]),
    .pb1_in_valid      (in_valid[1]),
    .pb1_in_ready      (in_ready[1]),
    .pb1_in_first      (in_first[1]),
    .pb1_in_data       (in_data[1]),
    .pb1_in_key        (in_key[1]),
    .pb1_in_mask       (in_mask[1]),
    .pb1_out_valid     (out_valid[1]),
    .pb1_out_ready     (out_ready[1]),
    .pb1_out_data      (out_data[1]),
    .pb1_out_lane_valid(out_lane_valid[1]),
    .pb1_out_slot      (out_slot[1]),
    .pb1_out_group     (out_group[1]),
    .pb1_out_record    (out_record[1]),
    .pb2_in_valid      (in_valid[2]),
    .pb2_in_ready      (in_ready[2]),
    .pb2_in_first      (in_first[2]),
    .pb2_in_data       (in_data[2]),
    .pb2_in_key        (in_key[2]),
    .pb2_in_mask       (in_mask[2]),
    .pb2_out_valid     (out_valid[2]),
    .pb2_out_ready     (out_ready[2]),
    .pb2_out_data      (out_data[2]),
    .pb2_out_lane_valid(out_lane_valid[2]),
    .pb2_out_slot      (out_slot[2]),
    .pb2_out_group     (out_group[2]),
    .pb2_out_record    (out_record[2]),
    .pb3_in_valid      (in_valid[3]),
    .pb3_in_ready      (in_ready[3]),
    .pb3_in_first      (in_first[3]),
    .pb3_in_data       (in_data[3]),
    .pb3_in_key        (in_key[3]),
    .pb3_in_mask       (in_mask[3]),
    .pb3_out_valid     (out_valid[3]),
    .pb3_out_ready     (out_ready[3]),
    .pb3_out_data      (out_data[3]),
    .pb3_out_lane_valid(out_lane_valid[3]),
    .pb3_out_slot      (out_slot[3]),
    .pb3_out_group     (out_group[3]),
    .pb3_out_record    (out_record[3]),
    .ws_rel_valid      (ws_rel_valid),
    .ws_rel_ready      (ws_rel_ready),
    .ws_rel_entry      (ws_rel_entry),
    .ws_flush_valid    (1'b0),
    .ws_flush_ready    (ws_flush_ready),
    .ws_done_valid     (ws_done_valid),
    .ws_done_ready     (ws_done_ready),
    .ws_done_entry     (ws_done_entry),
    .ws_done_key       (ws_done_key),
    .ws_done_count     (ws_done_count),
    .ws_drop_valid     (ws_drop_valid),
    .ws_drop_ready     (ws_drop_ready),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_awprot      (3'd0),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (4'hF),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (3'd0),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp)
  );

  // bench state
  int errors = 0;
  bit finished = 1'b0;
  int cycle = 0;
  bit traffic = 1'b0;
  int beat [BLOCKS];
  int warps_sent [BLOCKS];
  bit [13:0] key_count [BLOCKS];
  int expected [bit [15:0]];
  bit held [ENTRIES];
  int release_queue [$];
  bit presenting = 1'b0;
  longint key_beats = 0;
  longint reports = 0;
  longint records = 0;
  int quiet = 0;

  // AXI4-Lite accesses, one at a time
  bit write_request = 1'b0;
  bit write_busy = 1'b0;
  bit [1:0] write_sent;
  bit write_finished = 1'b0;
  bit [1:0] write_result;
  bit read_request = 1'b0;
  bit read_busy = 1'b0;
  bit address_sent;
  bit [11:0] read_address;
  bit read_finished = 1'b0;
  bit [31:0] read_value;
  bit [1:0] read_result;

  initial
    for (int b = 0; b < BLOCKS; b++) begin
      beat[b] = 0;
      warps_sent[b] = 0;
      key_count[b] = '0;
    end

  function automatic void fail(string text);
    errors++;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void finish_run();
    if (finished)
      return;
    finished = 1'b1;
    $display("SUMMARY cycles=%0d key_beats=%0d completions=%0d records=%0d errors=%0d", cycle, key_beats, reports,
             records, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  // Cycle loop
  //
  // Inputs change on the falling edge of clk. Every ready and valid output is
  // a register, so the transfers of the next rising edge are known as soon as
  // our inputs are set.
  always @(negedge clk) begin
    drive();
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("watchdog: the run took too many cycles");
      finish_run();
    end
  end

  function automatic void drive();
    // ingress, four key beats a warp, each with a key of its own on all eight lanes
    for (int b = 0; b < BLOCKS; b++) begin
      in_valid[b] = traffic && (beat[b] != 0 || warps_sent[b] < WARPS);
      in_first[b] = beat[b] == 0;
      in_data[b] = {16{16'(b), 16'(beat[b])}};
      in_key[b] = {8{2'(b), key_count[b]}};
      in_mask[b] = beat[b] < 4 ? 8'hFF : 8'h00;
      if (in_valid[b] && in_ready[b] === 1'b1) begin
        if (beat[b] < 4) begin
          bit [15:0] key = {2'(b), key_count[b]};
          if (expected.exists(key))
            fail($sformatf("key %h sent again before its warp was reported", key));
          expected[key] = 8;
          key_count[b]++;
          key_beats++;
        end
        if (beat[b] == BEATS - 1) begin
          beat[b] = 0;
          warps_sent[b]++;
        end else begin
          beat[b]++;
        end
      end
    end

    // egress
    for (int b = 0; b < BLOCKS; b++) begin
      out_ready[b] = rst_n;
      if (out_valid[b] === 1'b1 && out_ready[b])
        records += $countones(out_lane_valid[b]);
    end

    // warp scheduler
    ws_drop_ready = rst_n;
    ws_done_ready = rst_n;
    if (!presenting && release_queue.size() > 0) begin
      presenting = 1'b1;
      ws_rel_entry = 5'(release_queue.pop_front());
    end
    ws_rel_valid = presenting;
    if (ws_rel_valid && ws_rel_ready === 1'b1) begin
      held[ws_rel_entry] = 1'b1;
      presenting = 1'b0;
    end
    if (ws_drop_valid === 1'b1 && ws_drop_ready)
      for (int e = 0; e < ENTRIES; e++)
        release_queue.push_back(e);
    quiet++;
    if (ws_done_valid === 1'b1 && ws_done_ready) begin
      quiet = 0;
      reports++;
      if (!held[ws_done_entry])
        fail($sformatf("entry %0d reported without a release", ws_done_entry));
      if (!expected.exists(ws_done_key))
        fail($sformatf("entry %0d reported with key %h, which is not waiting", ws_done_entry, ws_done_key));
      else if (ws_done_count != 6'(expected[ws_done_key]))
        fail($sformatf("key %h reported with %0d lanes, expected %0d", ws_done_key, ws_done_count,
                       expected[ws_done_key]));
      expected.delete(ws_done_key);
      held[ws_done_entry] = 1'b0;
      release_queue.push_back(ws_done_entry);
    end
    if (traffic && expected.size() > 0 && quiet > STALL_LIMIT) begin
      fail($sformatf("no completion for %0d cycles, %0d warps waiting", STALL_LIMIT, expected.size()));
      finish_run();
    end

    // AXI4-Lite, ahead of each rising edge of axi_clk
    if (axi_clk == 1'b0) begin
      if (write_request && !write_busy) begin
        write_request = 1'b0;
        write_busy = 1'b1;
        write_sent = '0;
      end
      s_axi_awvalid = write_busy && !write_sent[0];
      s_axi_wvalid = write_busy && !write_sent[1];
      s_axi_bready = write_busy;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        write_sent[0] = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        write_sent[1] = 1'b1;
      if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
        write_result = s_axi_bresp;
        write_finished = 1'b1;
        write_busy = 1'b0;
      end

      if (read_request && !read_busy) begin
        read_request = 1'b0;
        read_busy = 1'b1;
        address_sent = 1'b0;
        s_axi_araddr = read_address;
      end
      s_axi_arvalid = read_busy && !address_sent;
      s_axi_rready = read_busy;
      if (s_axi_arvalid && s_axi_arready === 1'b1)
        address_sent = 1'b1;
      if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
        read_value = s_axi_rdata;
        read_result = s_axi_rresp;
        read_finished = 1'b1;
        read_busy = 1'b0;
      end
    end
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] value);
    int waited = 0;
    s_axi_awaddr = address;
    s_axi_wdata = value;
    write_finished = 1'b0;
    write_request = 1'b1;
    while (!write_finished && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!write_finished) begin
      fail($sformatf("AXI4-Lite write to %h never completed", address));
      finish_run();
    end
    if (write_result != 2'b00)
      fail($sformatf("write to %h answered %0d", address, write_result));
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] value);
    int waited = 0;
    read_address = address;
    read_finished = 1'b0;
    read_request = 1'b1;
    while (!read_finished && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (!read_finished) begin
      fail($sformatf("AXI4-Lite read of %h never completed", address));
      finish_run();
    end
    if (read_result != 2'b00)
      fail($sformatf("read of %h answered %0d", address, read_result));
    value = read_value;
  endtask

  // COMPLETED lies between the completions taken before the read and those
  // taken by its response, as the count moves during the read.
  task automatic check_completed();
    longint earlier = reports;
    bit [31:0] value;
    axi_read(COMPLETED, value);
    if (longint'(value) + 2 < earlier || longint'(value) > reports)
      fail($sformatf("COMPLETED reads %0d, expected %0d to %0d", value, earlier - 2, reports));
  endtask

  initial begin
    bit [31:0] value;
    int waited;

    // reset, the drop and the releases of all 32 landing slots
    wait_cycles(10);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    waited = 0;
    while ((!held[ENTRIES - 1] || ws_drop_valid === 1'b1) && waited < 200) begin
      wait_cycles(1);
      waited++;
    end
    if (!held[ENTRIES - 1]) begin
      fail("landing slots not released within 200 cycles of the reset");
      finish_run();
    end
    axi_read(COMPLETED, value);
    if (value != 0)
      fail($sformatf("COMPLETED reads %0d after reset", value));

    axi_write(IDLE_LIMIT, 32'd1);

    // traffic, with COMPLETED read now and then
    traffic = 1'b1;
    waited = 0;
    while (reports < KEY_BEATS) begin
      wait_cycles(1);
      waited++;
      if (waited % READ_INTERVAL == 0) begin
        check_completed();
        $display("NOTE cycle %0d: %0d completions, COMPLETED %0d", cycle, reports, read_value);
      end
    end

    // the exact count, with bit 20 set
    wait_cycles(100);
    axi_read(COMPLETED, value);
    if (value != 32'(KEY_BEATS) || value != 32'(reports) || !value[20])
      fail($sformatf("COMPLETED reads %h after %0d completions, expected %h", value, reports, KEY_BEATS));
    if (records != 32 * key_beats)
      fail($sformatf("%0d records left for %0d key beats of eight lanes", records, key_beats));
    axi_read(STATUS, value);
    if (value[13:8] != 6'd32 || value[5:0] != 6'd0)
      fail($sformatf("STATUS reads %h at the end, expected 32 entries held and none open", value));
    finish_run();
  end

endmodule
