// Self-checking top-level testbench of Maconel-RPK
module rpk_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rpk_tb_pkg::*;

  // register offsets
  localparam bit [11:0] ID = 12'h000;
  // block code and layout revision (specification, Registers)
  localparam bit [31:0] ID_VALUE = {24'h52504B, 8'(`RPK_LAYOUT_REVISION)};
  localparam bit [11:0] CONTROL = 12'h004;
  localparam bit [11:0] IDLE_LIMIT = 12'h008;
  localparam bit [11:0] STATUS = 12'h00C;
  localparam bit [11:0] MBIST_CONTROL = 12'h010;
  localparam bit [11:0] MBIST_STATUS = 12'h014;
  localparam bit [11:0] MBIST_FAIL_BANKS = 12'h018;
  localparam bit [11:0] MBIST_FAIL_QUEUES = 12'h01C;
  localparam bit [11:0] COMPLETED = 12'h020;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int ABANDONED = 4;

  localparam int CYCLE_LIMIT = 60000;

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
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [39:0] scan_in = '0;
  logic [39:0] scan_out;

  logic in_valid [BLOCKS];
  logic in_ready [BLOCKS];
  logic in_first [BLOCKS];
  logic [511:0] in_data [BLOCKS];
  logic [127:0] in_key [BLOCKS];
  logic [7:0] in_mask [BLOCKS];
  logic out_valid [BLOCKS];
  logic out_ready [BLOCKS];
  logic [511:0] out_data [BLOCKS];
  logic [7:0] out_lane_valid [BLOCKS];
  logic [23:0] out_slot [BLOCKS];
  logic [15:0] out_group [BLOCKS];
  logic [15:0] out_record [BLOCKS];

  logic ws_rel_valid = 1'b0;
  logic ws_rel_ready;
  logic [4:0] ws_rel_entry = '0;
  logic ws_flush_valid = 1'b0;
  logic ws_flush_ready;
  logic ws_done_valid;
  logic ws_done_ready = 1'b0;
  logic [4:0] ws_done_entry;
  logic [15:0] ws_done_key;
  logic [5:0] ws_done_count;
  logic ws_drop_valid;
  logic ws_drop_ready = 1'b0;

  logic s_axi_awvalid = 1'b0;
  logic s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  logic s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;

  initial
    for (int b = 0; b < BLOCKS; b++) begin
      in_valid[b] = 1'b0;
      in_first[b] = 1'b0;
      in_data[b] = '0;
      in_key[b] = '0;
      in_mask[b] = '0;
      out_ready[b] = 1'b0;
    end

  rpk_top dut (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .test_clk          (test_clk),
    .rst_n             (rst_n),
    .axi_rst_n         (axi_rst_n),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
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
    .ws_flush_valid    (ws_flush_valid),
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
    .s_axi_awprot      (s_axi_awprot),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_arprot      (s_axi_arprot),
    .s_axi_rvalid      (s_axi_rvalid),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp)
  );

  // A slice of its own, for the slice's MBIST port. The top waits for the key
  // queues, which take twice as long as the banks, so bist_done of a slice in
  // the block is never seen on its own.
  logic alone_clock_on = 1'b0;
  logic alone_clk;
  logic alone_rst_n = 1'b0;
  logic alone_bist_run = 1'b0;
  logic alone_bist_done;
  logic [7:0] alone_bist_fail;

  assign alone_clk = clk & alone_clock_on;

  rpk_slice slice_alone (
    .clk           (alone_clk),
    .rst_n         (alone_rst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (),
    .in_valid      (1'b0),
    .in_ready      (),
    .in_first      (1'b0),
    .in_data       (512'd0),
    .in_key        (128'd0),
    .in_mask       (8'd0),
    .out_valid     (),
    .out_ready     (1'b0),
    .out_data      (),
    .out_lane_valid(),
    .out_slot      (),
    .out_group     (),
    .out_record    (),
    .key_valid     (),
    .key_keys      (),
    .key_mask      (),
    .key_slot      (),
    .key_group     (),
    .asg_valid     (1'b0),
    .asg_slot      (3'd0),
    .asg_group     (2'd0),
    .asg_mask      (8'd0),
    .asg_dest      (80'd0),
    .perm_valid    (1'b0),
    .perm_dest     (2'd0),
    .s2o_sent      (),
    .s2o_dest      (),
    .s2o_data      (),
    .s2i_valid     (1'b0),
    .s2i_data      (576'd0),
    .tk_valid      (),
    .tk_lane_valid (),
    .tk_slot       (),
    .bist_run      (alone_bist_run),
    .bist_done     (alone_bist_done),
    .bist_fail     (alone_bist_fail)
  );

  // bench state
  string test_name = "workload";
  int unsigned seed = 1;
  Random random;
  Board board;
  Source source [BLOCKS];
  Scheduler scheduler;

  bit want_rst_n = 1'b0;
  bit want_axi_rst_n = 1'b0;
  int egress_percent [BLOCKS] = '{100, 100, 100, 100};
  bit egress_hold [BLOCKS] = '{0, 0, 0, 0};
  bit mbist_active = 1'b0;
  bit ready_back [BLOCKS] = '{0, 0, 0, 0};
  bit mbist_window = 1'b0;
  int mbist_window_end = -1000;
  int core_release_cycle = -1;
  int axi_release_cycle = -1;

  // throughput window
  bit measuring = 1'b0;
  int measure_cycles = 0;
  int measure_in [BLOCKS] = '{0, 0, 0, 0};
  int measure_out = 0;

  // previous sample, for the hold rules of valid outputs
  bit previous_rst_n = 1'b0;
  bit previous_axi_rst_n = 1'b0;
  bit out_pending [BLOCKS] = '{0, 0, 0, 0};
  logic [575:0] out_payload [BLOCKS];
  bit done_pending = 1'b0;
  logic [26:0] done_payload;
  bit drop_pending = 1'b0;
  bit carried_take = 1'b0;
  bit b_pending = 1'b0;
  logic [1:0] b_payload;
  bit r_pending = 1'b0;
  logic [33:0] r_payload;

  // AXI4-Lite master requests
  bit write_request = 1'b0;
  bit [11:0] write_address;
  bit [31:0] write_data;
  bit [3:0] write_strobe;
  int write_address_delay = 0;
  int write_data_delay = 0;
  bit write_active = 1'b0;
  bit write_address_done;
  bit write_data_done;
  int write_address_wait;
  int write_data_wait;
  int write_result;
  bit write_finished = 1'b0;
  int write_start_cycle;

  bit read_request = 1'b0;
  bit [11:0] read_address;
  bit read_active = 1'b0;
  bit read_address_done;
  bit [31:0] read_value;
  int read_result;
  bit read_finished = 1'b0;
  int read_start_cycle;
  int read_end_cycle;
  int response_ready_percent = 100;

  event sampled;
  int cycle_count = 0;

  // ws_done transfers counted at the port, apart from the scoreboard
  int done_transfers = 0;

  always @(posedge clk)
    if (ws_done_valid === 1'b1 && ws_done_ready === 1'b1)
      done_transfers++;

  // Output timing
  //
  // Every output is registered on the rising edge of its clock, or forced low
  // by its reset pin. The time of the latest change is kept and judged at the
  // next sample. A change on a falling edge is always the last one in the
  // sample interval, so none is hidden.
  logic [4 * 578 - 1:0] core_outputs;
  logic [4 * 578 + 30:0] core_watch;
  logic [40:0] axi_watch;
  realtime clk_rise = -1.0;
  realtime axi_rise = -1.0;
  realtime core_reset_fall = -1.0;
  realtime axi_reset_fall = -1.0;
  realtime core_change = -1.0;
  realtime axi_change = -1.0;
  realtime core_judged = 0.0;
  realtime axi_judged = 0.0;

  always_comb
    for (int b = 0; b < BLOCKS; b++)
      core_outputs[578 * b +: 578] = {in_ready[b], out_valid[b], out_data[b], out_lane_valid[b], out_slot[b],
                                      out_group[b], out_record[b]};
  assign core_watch = {core_outputs, ws_rel_ready, ws_flush_ready, ws_done_valid, ws_done_entry, ws_done_key,
                       ws_done_count, ws_drop_valid};
  assign axi_watch = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid,
                      s_axi_rdata, s_axi_rresp};

  // The loops stand in for always @(signal), which the simulator builds as combinational logic
  // that never updates a $realtime.
  always @(posedge clk) clk_rise = $realtime;
  always @(posedge axi_clk) axi_rise = $realtime;
  always @(negedge rst_n) core_reset_fall = $realtime;
  always @(negedge axi_rst_n) axi_reset_fall = $realtime;
  initial forever begin
    @(core_watch);
    core_change = $realtime;
  end
  initial forever begin
    @(axi_watch);
    axi_change = $realtime;
  end

  // Cycle loop
  //
  // Inputs change on the falling edge of clk, and the handshakes of the next
  // rising edge are read a picosecond later, when every registered output
  // and our own inputs are settled. Nothing in the design moves on the
  // falling edge, so this is free of races in every simulator.
  initial begin
    forever begin
      @(negedge clk);
      drive();
      #0.001;
      sample();
      cycle_count++;
      rpk_tb_pkg::cycle = cycle_count;
      if (cycle_count > CYCLE_LIMIT) begin
        fail("watchdog: the run took too many cycles");
        finish_run();
      end
      -> sampled;
    end
  end

  function automatic void drive();
    // resets
    if (rst_n !== want_rst_n) begin
      rst_n = want_rst_n;
      if (!want_rst_n) begin
        board.drop_all(1'b1);
        foreach (source[b])
          source[b].core_reset();
        mbist_window = 1'b0;
        carried_take = 1'b0;
      end else begin
        core_release_cycle = cycle_count;
      end
    end
    if (axi_rst_n !== want_axi_rst_n) begin
      axi_rst_n = want_axi_rst_n;
      if (want_axi_rst_n)
        axi_release_cycle = cycle_count;
    end

    // ingress
    for (int b = 0; b < BLOCKS; b++) begin
      source[b].drive(random);
      in_valid[b] = source[b].valid;
      in_first[b] = source[b].first;
      in_data[b] = source[b].data;
      in_key[b] = source[b].key;
      in_mask[b] = source[b].mask;
    end

    // egress
    for (int b = 0; b < BLOCKS; b++)
      out_ready[b] = rst_n && !egress_hold[b] && random.percent(egress_percent[b]);

    // warp scheduler
    scheduler.drive(random);
    ws_rel_valid = scheduler.presenting;
    ws_rel_entry = scheduler.entry[4:0];
    if (scheduler.flush_request && !scheduler.flush_valid) begin
      scheduler.flush_valid = 1'b1;
      scheduler.flush_request = 1'b0;
    end
    ws_flush_valid = scheduler.flush_valid;
    ws_done_ready = rst_n && !scheduler.done_hold && random.percent(scheduler.done_percent);
    ws_drop_ready = rst_n && scheduler.drop_ready;

    // AXI4-Lite, ahead of each rising edge of axi_clk
    if (axi_clk == 1'b0)
      drive_axi();
  endfunction

  function automatic void drive_axi();
    if (!axi_rst_n) begin
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_rready = 1'b0;
      if (write_active) begin
        write_active = 1'b0;
        write_result = ABANDONED;
        write_finished = 1'b1;
      end
      if (read_active) begin
        read_active = 1'b0;
        read_result = ABANDONED;
        read_finished = 1'b1;
      end
      return;
    end

    // write
    if (write_request && !write_active) begin
      write_request = 1'b0;
      write_active = 1'b1;
      write_address_done = 1'b0;
      write_data_done = 1'b0;
      write_address_wait = write_address_delay;
      write_data_wait = write_data_delay;
      write_start_cycle = cycle_count;
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    if (write_active) begin
      if (!write_address_done) begin
        if (write_address_wait > 0)
          write_address_wait--;
        else begin
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = write_address;
          s_axi_awprot = 3'(random.below(8));
        end
      end
      if (!write_data_done) begin
        if (write_data_wait > 0)
          write_data_wait--;
        else begin
          s_axi_wvalid = 1'b1;
          s_axi_wdata = write_data;
          s_axi_wstrb = write_strobe;
        end
      end
      s_axi_bready = random.percent(response_ready_percent);
    end

    // read
    if (read_request && !read_active) begin
      read_request = 1'b0;
      read_active = 1'b1;
      read_address_done = 1'b0;
      read_start_cycle = cycle_count;
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    if (read_active) begin
      if (!read_address_done) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = read_address;
        s_axi_arprot = 3'(random.below(8));
      end
      s_axi_rready = random.percent(response_ready_percent);
    end
  endfunction

  function automatic void sample();
    bit core_settled = rst_n && previous_rst_n;
    bit axi_settled = axi_rst_n && previous_axi_rst_n;

    // outputs move only on a rising edge of their clock or a falling reset pin
    if (core_change > core_judged) begin
      if (core_change != clk_rise && core_change != core_reset_fall)
        fail($sformatf("a core-side output changed at %0.3f ns, off the rising edges of clk", core_change));
      core_judged = core_change;
    end
    if (axi_change > axi_judged) begin
      if (axi_change != axi_rise && axi_change != axi_reset_fall)
        fail($sformatf("an AXI4-Lite output changed at %0.3f ns, off the rising edges of axi_clk", axi_change));
      axi_judged = axi_change;
    end

    // no port of a domain is ready or valid while its reset pin is low
    if (!rst_n) begin
      for (int b = 0; b < BLOCKS; b++)
        if (in_ready[b] !== 1'b0 || out_valid[b] !== 1'b0)
          fail($sformatf("pb%0d_in_ready or pb%0d_out_valid is not low during core reset", b, b));
      if (ws_rel_ready !== 1'b0 || ws_flush_ready !== 1'b0)
        fail("ws_rel_ready or ws_flush_ready is not low during core reset");
      if (ws_done_valid !== 1'b0 || ws_drop_valid !== 1'b0)
        fail("ws_done_valid or ws_drop_valid is not low during core reset");
    end
    if (!axi_rst_n) begin
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail("an AXI4-Lite ready is not low during AXI4-Lite reset");
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail("an AXI4-Lite valid is not low during AXI4-Lite reset");
    end

    // control outputs known once out of reset
    if (core_settled) begin
      for (int b = 0; b < BLOCKS; b++)
        if ($isunknown({in_ready[b], out_valid[b]}))
          fail($sformatf("pb%0d ready or valid unknown", b));
      if ($isunknown({ws_rel_ready, ws_flush_ready, ws_done_valid, ws_drop_valid}))
        fail("a ws_ ready or valid is unknown");
    end
    if (axi_settled && $isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
      fail("an AXI4-Lite ready or valid is unknown");

    // MBIST: no port ready, nothing taken, until the first sign of its end. A
    // drop carried into the test is no such sign.
    if (mbist_window) begin
      bit any_ready = ws_rel_ready === 1'b1 || ws_flush_ready === 1'b1 ||
                      (ws_drop_valid === 1'b1 && !board.drop_carried);
      for (int b = 0; b < BLOCKS; b++)
        any_ready |= in_ready[b] === 1'b1;
      if (any_ready) begin
        mbist_window = 1'b0;
        mbist_window_end = cycle_count;
      end else begin
        for (int b = 0; b < BLOCKS; b++)
          if (out_valid[b] === 1'b1 && out_ready[b])
            fail($sformatf("pb%0d_out beat taken while MBIST runs", b));
        if (ws_done_valid === 1'b1 && ws_done_ready)
          fail("ws_done taken while MBIST runs");
      end
    end

    // A carried drop taken on the first edge after MBIST stands for both,
    // and the readies rise on that edge, so the take is judged one sample late.
    if (carried_take) begin
      carried_take = 1'b0;
      if (mbist_window) begin
        board.carried_drop_taken();
      end else begin
        board.drop_taken();
        scheduler.drop_taken(board);
      end
    end

    // valid outputs hold with their payload until taken
    for (int b = 0; b < BLOCKS; b++) begin
      logic [575:0] payload = {out_lane_valid[b], out_slot[b], out_group[b], out_record[b], out_data[b]};
      if (core_settled && out_pending[b] && !mbist_active)
        if (out_valid[b] !== 1'b1 || payload !== out_payload[b])
          fail($sformatf("pb%0d_out valid or payload changed before the beat was taken", b));
      out_pending[b] = out_valid[b] === 1'b1 && !out_ready[b];
      out_payload[b] = payload;
    end
    if (core_settled && done_pending && !mbist_active)
      if (ws_done_valid !== 1'b1 || {ws_done_entry, ws_done_key, ws_done_count} !== done_payload)
        fail("ws_done valid or payload changed before it was taken");
    if (core_settled && drop_pending && ws_drop_valid !== 1'b1)
      fail("ws_drop_valid fell before it was taken");

    // a completion seen for the first time
    if (core_settled && ws_done_valid === 1'b1 && !done_pending)
      board.done_visible(ws_done_entry, ws_done_key, ws_done_count);
    done_pending = core_settled && ws_done_valid === 1'b1 && !ws_done_ready;
    done_payload = {ws_done_entry, ws_done_key, ws_done_count};
    drop_pending = core_settled && ws_drop_valid === 1'b1 && !ws_drop_ready;

    // Ingress waits only at a warp boundary with all eight warp slots held,
    // once ready has come back after a reset or MBIST. The slice decides ready
    // a beat ahead, so it may also hold the last beat of a warp.
    for (int b = 0; b < BLOCKS; b++) begin
      if (!core_settled || mbist_active)
        ready_back[b] = 1'b0;
      else if (in_ready[b] === 1'b1)
        ready_back[b] = 1'b1;
      else if (ready_back[b] && in_valid[b] && source[b].beat != 0 && source[b].beat != BEATS - 1)
        fail($sformatf("pb%0d_in_ready low at beat %0d of a warp", b, source[b].beat));
      else if (ready_back[b] && in_valid[b] && source[b].slots_held() < SLOTS)
        fail($sformatf("pb%0d_in_ready low at beat %0d with %0d warps in the slots", b, source[b].beat,
                       source[b].slots_held()));
    end

    // core-side transfers of the coming edge
    for (int b = 0; b < BLOCKS; b++) begin
      if (in_valid[b] && in_ready[b] === 1'b1) begin
        if (mbist_window)
          fail($sformatf("pb%0d_in beat taken while MBIST runs", b));
        source[b].accepted(board);
        if (measuring)
          measure_in[b]++;
      end
      if (out_valid[b] === 1'b1 && out_ready[b]) begin
        board.egress_beat(b, out_data[b], out_lane_valid[b], out_slot[b], out_group[b], out_record[b]);
        if (measuring)
          measure_out += $countones(out_lane_valid[b]);
      end
    end
    if (ws_rel_valid && ws_rel_ready === 1'b1) begin
      board.release_taken(ws_rel_entry);
      scheduler.release_done();
    end
    if (ws_flush_valid && ws_flush_ready === 1'b1)
      scheduler.flush_valid = 1'b0;
    if (ws_done_valid === 1'b1 && ws_done_ready) begin
      board.done_taken(ws_done_entry, ws_done_key, ws_done_count);
      scheduler.done_taken(ws_done_entry);
    end
    if (ws_drop_valid === 1'b1 && ws_drop_ready) begin
      if (mbist_window && board.drop_carried) begin
        carried_take = 1'b1;
      end else begin
        board.drop_taken();
        scheduler.drop_taken(board);
      end
    end
    if (measuring)
      measure_cycles++;

    if (axi_clk == 1'b0)
      sample_axi(axi_settled);

    previous_rst_n = rst_n;
    previous_axi_rst_n = axi_rst_n;
  endfunction

  function automatic void sample_axi(bit settled);
    if (!axi_rst_n) begin
      b_pending = 1'b0;
      r_pending = 1'b0;
      return;
    end

    // A response seen now was raised on an earlier edge, so its address
    // and data must have gone in before that.
    if (s_axi_bvalid === 1'b1 && !(write_active && write_address_done && write_data_done))
      fail("AXI4-Lite write response without a write whose address and data were taken");
    if (s_axi_rvalid === 1'b1 && !(read_active && read_address_done))
      fail("AXI4-Lite read response without a read whose address was taken");
    if (settled && b_pending && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== b_payload))
      fail("s_axi_bvalid or bresp changed before the response was taken");
    if (settled && r_pending && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== r_payload))
      fail("s_axi_rvalid or read data changed before the response was taken");
    b_pending = s_axi_bvalid === 1'b1 && !s_axi_bready;
    b_payload = s_axi_bresp;
    r_pending = s_axi_rvalid === 1'b1 && !s_axi_rready;
    r_payload = {s_axi_rresp, s_axi_rdata};

    if (s_axi_awvalid && s_axi_awready === 1'b1)
      write_address_done = 1'b1;
    if (s_axi_wvalid && s_axi_wready === 1'b1)
      write_data_done = 1'b1;
    if (s_axi_bvalid === 1'b1 && s_axi_bready && write_active) begin
      write_active = 1'b0;
      write_result = s_axi_bresp;
      write_finished = 1'b1;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1)
      read_address_done = 1'b1;
    if (s_axi_rvalid === 1'b1 && s_axi_rready && read_active) begin
      read_active = 1'b0;
      read_result = s_axi_rresp;
      read_value = s_axi_rdata;
      read_finished = 1'b1;
      read_end_cycle = cycle_count;
    end
  endfunction

  // Common tasks

  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, output int result);
    int waited = 0;
    write_address = address;
    write_data = data;
    write_strobe = strobe;
    write_finished = 1'b0;
    write_request = 1'b1;
    while (!write_finished && waited < 2000) begin
      @(sampled);
      waited++;
    end
    if (!write_finished) begin
      fail($sformatf("AXI4-Lite write to %h never completed", address));
      finish_run();
    end
    result = write_result;
  endtask

  task automatic axi_read(bit [11:0] address, output bit [31:0] data, output int result);
    int waited = 0;
    read_address = address;
    read_finished = 1'b0;
    read_request = 1'b1;
    while (!read_finished && waited < 2000) begin
      @(sampled);
      waited++;
    end
    if (!read_finished) begin
      fail($sformatf("AXI4-Lite read of %h never completed", address));
      finish_run();
    end
    data = read_value;
    result = read_result;
  endtask

  task automatic write_expect(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, int expected);
    int result;
    axi_write(address, data, strobe, result);
    if (result != expected)
      fail($sformatf("write of %h to %h answered %0d, expected %0d", data, address, result, expected));
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, int expected_result);
    bit [31:0] value;
    int result;
    axi_read(address, value, result);
    if (result != expected_result)
      fail($sformatf("read of %h answered %0d, expected %0d", address, result, expected_result));
    else if ((value & mask) != (expected & mask))
      fail($sformatf("read of %h gave %h, expected %h under mask %h", address, value, expected, mask));
  endtask

  function automatic bit sources_busy();
    foreach (source[b])
      if (source[b].busy())
        return 1'b1;
    return 1'b0;
  endfunction

  // Wait for ws_drop after a core reset or MBIST, and for the releases that follow.
  task automatic wait_drop(int limit);
    int waited = 0;
    while (board.drop_expected && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (board.drop_expected)
      fail($sformatf("ws_drop_valid did not come within %0d cycles", limit));
  endtask

  task automatic wait_releases(int limit);
    int waited = 0;
    while ((scheduler.queue.size() > 0 || scheduler.presenting) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (scheduler.queue.size() > 0 || scheduler.presenting)
      fail($sformatf("landing slot releases not taken within %0d cycles", limit));
  endtask

  task automatic core_reset(int cycles);
    want_rst_n = 1'b0;
    wait_cycles(cycles);
    want_rst_n = 1'b1;
  endtask

  // cycles from the rising reset pin until every ingress port is ready
  task automatic check_ready_returns(int limit);
    int waited = 0;
    bit all_ready = 1'b0;
    while (!all_ready && waited < limit) begin
      wait_cycles(1);
      waited++;
      all_ready = ws_rel_ready === 1'b1;
      foreach (in_ready[b])
        all_ready &= in_ready[b] === 1'b1;
    end
    if (!all_ready)
      fail($sformatf("ingress and ws_rel ready not back within %0d cycles of the reset release", limit));
  endtask

  task automatic start();
    want_rst_n = 1'b0;
    want_axi_rst_n = 1'b0;
    board.drop_expected = 1'b1;
    wait_cycles(10);
    want_rst_n = 1'b1;
    want_axi_rst_n = 1'b1;
    check_ready_returns(10);
    wait_drop(40);
    wait_releases(200);
  endtask

  // Flush now and then until every record has left and every completion
  // has been taken.
  task automatic drain(int limit);
    int waited = 0;
    int flush_wait = 0;
    scheduler.paused = 1'b0;
    scheduler.auto_release = 1'b1;
    foreach (scheduler.withheld[e])
      scheduler.withheld[e] = 1'b0;
    scheduler.release_free(board);
    scheduler.done_hold = 1'b0;
    foreach (egress_hold[b])
      egress_hold[b] = 1'b0;
    while ((sources_busy() || !board.idle()) && waited < limit) begin
      if (!sources_busy()) begin
        if (flush_wait == 0) begin
          scheduler.flush_request = 1'b1;
          flush_wait = 120;
        end
        flush_wait--;
      end
      wait_cycles(1);
      waited++;
    end
    if (sources_busy() || !board.idle())
      fail($sformatf("traffic did not drain within %0d cycles: %0d records outstanding, %0d completions missing",
                     limit, board.outstanding, board.unreported()));
    wait_releases(100);
  endtask

  // Warps

  int unsigned next_key = 16'h8000;

  function automatic bit [15:0] fresh_key();
    next_key = next_key == 16'hFFFF ? 16'h8000 : next_key + 1;
    return next_key[15:0];
  endfunction

  function automatic Warp warp_of(int block, bit [31:0] mask, bit [15:0] key);
    Warp w = board.new_warp(block);
    w.mask = mask;
    for (int lane = 0; lane < LANES; lane++)
      w.keys[lane] = mask[lane] ? key : 16'(random.next());
    return w;
  endfunction

  function automatic void set_keys(Warp w, int first, int last, bit [15:0] key);
    for (int lane = first; lane <= last; lane++) begin
      w.keys[lane] = key;
      w.mask[lane] = 1'b1;
    end
  endfunction

  function automatic Warp send(int block, Warp w);
    source[block].queue.push_back(w);
    return w;
  endfunction

  // all lanes active, one key of its own
  function automatic Warp unique_warp(int block);
    return send(block, warp_of(block, '1, fresh_key()));
  endfunction

  // keys from a small pool, random masks, now and then a whole key beat
  // inactive and a first bit in mid-warp
  function automatic Warp mixed_warp(int block, int key_count, int active_percent);
    Warp w = board.new_warp(block);
    for (int lane = 0; lane < LANES; lane++) begin
      w.mask[lane] = random.percent(active_percent);
      w.keys[lane] = 16'h1000 + 16'(random.below(key_count)) * 16'h0111;
    end
    for (int group = 0; group < 4; group++)
      if (random.percent(8))
        w.mask[8 * group +: 8] = 8'h0;
    if (random.percent(12))
      w.extra_first = 1 + random.below(BEATS - 1);
    return send(block, w);
  endfunction

  function automatic void pause_sources(bit paused);
    foreach (source[b])
      source[b].paused = paused;
  endfunction

  task automatic wait_sources_idle(int limit);
    int waited = 0;
    while (sources_busy() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (sources_busy())
      fail($sformatf("sources still busy after %0d cycles", limit));
  endtask

  // Every record of the warps sent so far has left, and the completions
  // that follow from it have had time to come.
  task automatic settle(int limit);
    int waited = 0;
    while ((sources_busy() || board.outstanding > 0) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (sources_busy() || board.outstanding > 0)
      fail($sformatf("%0d records still inside after %0d cycles", board.outstanding, limit));
    wait_cycles(30);
  endtask

  task automatic wait_key_done(bit [15:0] key, int limit, ref Incarnation found [$]);
    int waited = 0;
    board.find_key(key, found);
    while (found.size() == 0 && waited < limit) begin
      wait_cycles(1);
      waited++;
      board.find_key(key, found);
    end
  endtask

  task automatic wait_dones(int count, int limit);
    int waited = 0;
    while (board.dones < count && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  // The sources finish the warps they are sending and start no new one. A
  // first beat already offered stays valid, as the protocol asks.
  task automatic stop_sources(int limit);
    int waited = 0;
    bit sending = 1'b1;
    pause_sources(1'b1);
    while (sending && waited < limit) begin
      sending = 1'b0;
      foreach (source[b])
        sending |= source[b].current != null && source[b].beat > 0;
      if (sending) begin
        wait_cycles(1);
        waited++;
      end
    end
    if (sending)
      foreach (source[b])
        if (source[b].current != null && source[b].beat > 0)
          fail($sformatf("pb%0d stopped at beat %0d of a warp for %0d cycles, pb%0d_in_ready %b", b,
                         source[b].beat, limit, b, in_ready[b]));
  endtask

  // MBIST

  // Started once a poll sees MBIST running: from then on nothing may move,
  // and every warp and grant in the block is gone.
  task automatic run_mbist(output int cycles, output bit [31:0] status, input int restart_after = 0);
    int result;
    int begin_cycle;
    bit running_seen = 1'b0;
    bit restarted = 1'b0;
    int polls = 0;

    // Beats waiting at egress or ws_done when MBIST starts are cleared
    // without a transfer, so the hold rule is off until ws_drop.
    scheduler.paused = 1'b1;
    mbist_active = 1'b1;
    axi_write(MBIST_CONTROL, 32'h1, 4'hF, result);
    begin_cycle = write_start_cycle;
    if (result != OKAY)
      fail($sformatf("START write answered %0d", result));
    status = 0;
    while (polls < 4000) begin
      axi_read(MBIST_STATUS, status, result);
      polls++;
      if (result != OKAY)
        fail($sformatf("MBIST_STATUS read answered %0d", result));
      if (status[0] && !running_seen) begin
        running_seen = 1'b1;
        board.drop_all(1'b0);
        mbist_window = 1'b1;
        foreach (egress_hold[b])
          egress_hold[b] = 1'b0;
        scheduler.done_hold = 1'b0;
        read_expect(STATUS, 32'h1_0000, 32'h1_0000, OKAY);
      end

      // a second START while the test runs must not restart it
      if (status[0] && restart_after > 0 && !restarted && cycle_count - begin_cycle > restart_after) begin
        restarted = 1'b1;
        write_expect(MBIST_CONTROL, 32'h1, 4'hF, OKAY);
      end
      if (status[0] && running_seen && !mbist_window && read_start_cycle > mbist_window_end + 16)
        fail("a port became ready or ws_drop came while MBIST_STATUS still shows MBIST running");
      if (status[1])
        break;
    end
    cycles = read_end_cycle - begin_cycle;
    if (restart_after > 0 && !restarted)
      fail("MBIST was done before the second START");
    if (!status[1])
      fail("MBIST never reported done");
    if (!running_seen)
      fail("MBIST_STATUS never showed MBIST running");
    if (status[0])
      fail("MBIST_STATUS shows done and running together");
    wait_drop(100);
    mbist_active = 1'b0;
    read_expect(STATUS, 32'h1_3F3F, 32'h0, OKAY);
    scheduler.paused = 1'b0;
    wait_releases(200);
  endtask

  task automatic check_mbist_result(bit [31:0] status, bit [31:0] banks, bit [31:0] queues);
    read_expect(MBIST_FAIL_BANKS, '1, banks, OKAY);
    read_expect(MBIST_FAIL_QUEUES, '1, queues, OKAY);
    if (status[2] != (banks != 0 || queues != 0))
      fail($sformatf("MBIST_STATUS %h, any-failed bit wrong", status));
  endtask

  // MBIST of the slice alone. March C- makes ten operations on each of the 128
  // words of a bank, one a cycle, so bist_done cannot come before 1,280
  // cycles, and start, compare pipeline and handshake add about 20 more. It
  // then stays high until bist_run falls.
  localparam int SLICE_MARCH_CYCLES = 1280;
  localparam int SLICE_MBIST_MARGIN = 20;

  task automatic check_slice_mbist();
    int rise = 0;

    alone_clock_on = 1'b1;
    alone_rst_n = 1'b0;
    alone_bist_run = 1'b0;
    wait_cycles(8);
    alone_rst_n = 1'b1;
    wait_cycles(2);
    if (alone_bist_done !== 1'b0)
      fail("slice alone: bist_done high before bist_run rose");

    alone_bist_run = 1'b1;
    while (rise <= SLICE_MARCH_CYCLES + SLICE_MBIST_MARGIN) begin
      wait_cycles(1);
      rise++;
      if (alone_bist_done !== 1'b0)
        break;
    end
    if (alone_bist_done !== 1'b1)
      fail($sformatf("slice alone: no bist_done within %0d cycles of bist_run", rise));
    else if (rise <= SLICE_MARCH_CYCLES)
      fail($sformatf("slice alone: bist_done after %0d cycles, before the %0d of the March", rise, SLICE_MARCH_CYCLES));
    else
      note($sformatf("slice alone: bist_done %0d cycles after bist_run", rise));

    for (int held = 0; held < 16 && alone_bist_done === 1'b1; held++) begin
      wait_cycles(1);
      if (alone_bist_done !== 1'b1)
        fail("slice alone: bist_done fell while bist_run stayed high");
    end
    if (alone_bist_fail !== 8'd0)
      fail($sformatf("slice alone: bist_fail %b with no fault planted", alone_bist_fail));

    alone_bist_run = 1'b0;
    wait_cycles(4);
    if (alone_bist_done !== 1'b0)
      fail("slice alone: bist_done still high after bist_run fell");
    alone_clock_on = 1'b0;
  endtask

  // Runs

  task automatic test_workload();
    real block_in;
    real block_out;
    real block_figure;
    real slice_figure;

    start();
    pause_sources(1'b1);
    foreach (source[b])
      repeat (150)
        void'(unique_warp(b));
    pause_sources(1'b0);

    // steady state, also the window for power
    wait_cycles(500);
    measuring = 1'b1;
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    wait_cycles(1600);
    measuring = 1'b0;
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    block_in = real'(measure_cycles) * BEATS / real'(measure_in[0] + measure_in[1] + measure_in[2] + measure_in[3]);
    block_out = real'(measure_cycles) * 128.0 / real'(measure_out);
    block_figure = block_in > block_out ? block_in : block_out;
    slice_figure = real'(measure_cycles) * BEATS / real'(measure_in[0]);
    note($sformatf("window %0d cycles: ingress beats %0d %0d %0d %0d, egress records %0d",
                   measure_cycles, measure_in[0], measure_in[1], measure_in[2], measure_in[3], measure_out));
    note($sformatf("cycles per warp at ingress %0.3f, at egress %0.3f", block_in, block_out));
    $display("FIGURE cycles_per_warp %0.3f", block_figure);
    $display("FIGURE slice_cycles_per_warp %0.3f", slice_figure);
    if (block_figure > 4.0)
      fail($sformatf("block takes %0.3f cycles per warp, more than 4.0", block_figure));
    if (slice_figure > 16.0)
      fail($sformatf("slice 0 takes %0.3f cycles per warp, more than 16.0", slice_figure));
    drain(6000);
  endtask

  task automatic test_conflicts();
    start();
    board.turns_checked = 1'b1;
    foreach (source[b]) begin
      source[b].gap_percent = 5;
      repeat (24)
        void'(mixed_warp(b, 6, 80));

      // then nearly full warps, which keep all eight warp slots busy
      repeat (32)
        void'(mixed_warp(b, 10, 95));
    end
    drain(8000);
    note($sformatf("%0d turns at a position judged", board.turns));
  endtask

  task automatic test_backpressure();
    start();
    scheduler.done_percent = 60;
    scheduler.delay_max = 6;
    foreach (source[b]) begin
      egress_percent[b] = 30 + random.below(60);
      source[b].gap_percent = 15;
      repeat (16)
        void'(mixed_warp(b, 10, 85));
    end
    wait_cycles(500);

    // one block's egress stopped for a while, the others reshuffled
    egress_hold[2] = 1'b1;
    foreach (egress_percent[b])
      egress_percent[b] = 20 + random.below(70);
    wait_cycles(300);
    egress_hold[2] = 1'b0;
    wait_cycles(300);
    drain(10000);
  endtask

  task automatic test_directory();
    Warp rotation [5];
    Warp w;
    Warp a;
    Warp c;
    Incarnation found [$];
    int first_block;
    int entry;
    int done_before;
    int result;
    bit [15:0] keys [12];

    start();
    write_expect(IDLE_LIMIT, 32'h0, 4'hF, OKAY);
    foreach (keys[i])
      keys[i] = fresh_key();

    // five new keys from one source: consecutive blocks, lowest free slot
    scheduler.auto_release = 1'b0;
    foreach (rotation[i])
      rotation[i] = unique_warp(0);
    settle(600);
    w = unique_warp(2);
    settle(300);
    first_block = rotation[0].destination_entry[0] / SLOTS;
    note($sformatf("first opening for pb0 went to block %0d", first_block));
    foreach (rotation[i]) begin
      int expected = 8 * ((first_block + i) % 4) + (i / 4);
      for (int lane = 0; lane < LANES; lane++)
        if (rotation[i].destination_entry[lane] != expected || rotation[i].destination_lane[lane] != lane) begin
          fail($sformatf("opening %0d of pb0: lane %0d went to entry %0d lane %0d, expected entry %0d lane %0d", i,
                         lane, rotation[i].destination_entry[lane], rotation[i].destination_lane[lane], expected, lane));
          break;
        end
    end

    // pb2 has a rotation of its own, with the same start as pb0's, and
    // slot 0 of its block went to pb0 already
    entry = 8 * ((first_block + 2) % 4) + 1;
    if (w.destination_entry[0] != entry)
      fail($sformatf("first opening of pb2 went to entry %0d, expected entry %0d", w.destination_entry[0], entry));
    drain(1000);

    // releases of held entries are ignored: free, open, and closed but not reported
    scheduler.release_entry(9);
    w = send(1, warp_of(1, 32'h0000_00FF, keys[0]));
    settle(300);
    entry = w.destination_entry[0];
    if (entry < 0) begin
      fail("a partial warp's records did not leave");
      entry = 0;
    end
    scheduler.release_entry(entry);
    wait_cycles(20);
    scheduler.done_hold = 1'b1;
    scheduler.auto_release = 1'b0;
    scheduler.flush_request = 1'b1;
    wait_cycles(60);
    if (ws_done_valid !== 1'b1 || ws_done_entry != entry)
      fail($sformatf("flush did not complete entry %0d", entry));
    scheduler.release_entry(entry);
    wait_cycles(20);
    scheduler.done_hold = 1'b0;
    wait_cycles(20);
    if (board.held[entry])
      fail($sformatf("entry %0d still held after its completion", entry));
    board.find_key(keys[0], found);
    if (found.size() != 1 || found[0].count != 8)
      fail("the partial warp was not completed once with 8 lanes");
    // new openings in that block must skip the entry until it is released again
    repeat (4)
      void'(unique_warp(1));
    settle(600);
    drain(1500);

    // directory full: four entries held, the fullest is closed on a miss
    scheduler.auto_release = 1'b1;
    foreach (scheduler.withheld[e])
      scheduler.withheld[e] = e >= 4;
    core_reset(6);
    wait_drop(40);
    wait_releases(100);
    a = board.new_warp(0);
    a.mask = '0;
    set_keys(a, 0, 9, keys[1]);
    set_keys(a, 10, 14, keys[2]);
    set_keys(a, 15, 27, keys[3]);
    set_keys(a, 28, 31, keys[4]);
    void'(send(0, a));
    settle(300);
    done_before = board.history.size();
    w = send(0, warp_of(0, 32'h1, keys[5]));
    settle(400);
    if (board.history.size() != done_before + 1)
      fail($sformatf("a miss with no free entry closed %0d entries, expected 1", board.history.size() - done_before));
    else if (board.history[done_before].entry != 2 || board.history[done_before].count != 13)
      fail($sformatf("a miss closed entry %0d with %0d lanes, expected entry 2 with 13",
                     board.history[done_before].entry, board.history[done_before].count));
    if (w.destination_entry[0] != 2 || w.destination_lane[0] != 0)
      fail($sformatf("the missing key went to entry %0d lane %0d, expected entry 2 lane 0", w.destination_entry[0], w.destination_lane[0]));
    for (int lane = 0; lane < 32; lane++) begin
      int expected = lane < 10 ? 0 : lane < 15 ? 1 : lane < 28 ? 2 : 3;
      int expected_lane = lane < 10 ? lane : lane < 15 ? lane - 10 : lane < 28 ? lane - 15 : lane - 28;
      if (a.destination_entry[lane] != expected || a.destination_lane[lane] != expected_lane) begin
        fail($sformatf("lane %0d of the filling warp went to entry %0d lane %0d, expected entry %0d lane %0d", lane,
                       a.destination_entry[lane], a.destination_lane[lane], expected, expected_lane));
        break;
      end
    end

    // equal counts: the lower entry is closed (entries 0 and 1 at 10 lanes)
    c = board.new_warp(0);
    c.mask = '0;
    set_keys(c, 0, 4, keys[2]);
    set_keys(c, 5, 5, keys[6]);
    void'(send(0, c));
    done_before = board.history.size();
    settle(400);
    if (board.history.size() != done_before + 1)
      fail($sformatf("the second miss closed %0d entries, expected 1", board.history.size() - done_before));
    else if (board.history[done_before].entry != 0 || board.history[done_before].count != 10)
      fail($sformatf("of two entries with 10 lanes, entry %0d with %0d lanes was closed, expected entry 0",
                     board.history[done_before].entry, board.history[done_before].count));
    drain(1500);

    // one key with more than 32 threads
    w = send(2, warp_of(2, 32'h000F_FFFF, keys[7]));
    a = send(2, warp_of(2, '1, keys[7]));
    settle(400);
    drain(1500);
    board.find_key(keys[7], found);
    if (found.size() != 2 || found[0].count + found[1].count != 52 ||
        !(found[0].count == 32 || found[1].count == 32))
      fail($sformatf("52 threads of one key completed as %0d warps", found.size()));
    for (int lane = 0; lane < 32; lane++)
      if (a.destination_entry[lane] != (lane < 12 ? w.destination_entry[0] : a.destination_entry[12]) ||
          a.destination_lane[lane] != (lane < 12 ? 20 + lane : lane - 12)) begin
        fail($sformatf("lane %0d of the second warp of one key went to entry %0d lane %0d", lane,
                       a.destination_entry[lane], a.destination_lane[lane]));
        break;
      end

    // flush by ws_flush, by CONTROL, and a CONTROL write without its strobe
    for (int round = 0; round < 3; round++) begin
      bit [15:0] round_keys [3];
      foreach (round_keys[i]) begin
        round_keys[i] = fresh_key();
        void'(send(i + 1, warp_of(i + 1, 32'h0003_0F00, round_keys[i])));
      end
      settle(400);
      done_before = board.dones;
      if (board.unreported() != 3)
        fail($sformatf("%0d partial warps in the directory, expected 3", board.unreported()));
      read_expect(STATUS, 32'h3F, 32'd3, OKAY);
      if (round == 0) begin
        scheduler.flush_request = 1'b1;
      end else begin
        write_expect(CONTROL, 32'h1, 4'h0, OKAY);
        wait_cycles(150);
        if (board.dones != done_before)
          fail("a CONTROL write without the strobe of FLUSH closed an entry");
        write_expect(CONTROL, 32'h1, 4'h1, OKAY);
        wait_cycles(8);
        read_expect(STATUS, 32'h3F, 32'd0, OKAY);
      end
      wait_dones(done_before + 3, 300);
      if (board.dones != done_before + 3)
        fail($sformatf("flush round %0d completed %0d warps, expected 3", round, board.dones - done_before));
    end
    drain(1000);

    // idle close after IDLE_LIMIT cycles, and a warp with no active lane
    write_expect(IDLE_LIMIT, 32'd40, 4'hF, OKAY);
    w = send(3, warp_of(3, 32'h1F, keys[8]));
    void'(send(0, warp_of(0, 32'h0, keys[9])));
    settle(300);
    wait_key_done(keys[8], 400, found);
    if (found.size() != 1)
      fail("the idle entry was not closed");
    else if (found[0].done_cycle - w.beat_cycle[0] < 40 || found[0].done_cycle - w.beat_cycle[0] > 300)
      fail($sformatf("idle entry completed %0d cycles after its key beat, IDLE_LIMIT is 40",
                     found[0].done_cycle - w.beat_cycle[0]));
    a = send(3, warp_of(3, 32'h1F, keys[8]));
    settle(300);
    if (a.destination_generation[0] == w.destination_generation[0] && a.destination_entry[0] == w.destination_entry[0])
      fail("a key joined an entry that had closed for idleness");
    drain(1000);
    read_expect(STATUS, 32'h3F3F, 32'd32 << 8, OKAY);
  endtask

  // Two lanes of pb0 open an entry under one IDLE_LIMIT, which is changed
  // after the entry has been idle for a while. The completion is timed from
  // the response of the second write.
  task automatic idle_limit_change(int first_limit, int idle, int second_limit, int entry, int earliest,
                                   int latest);
    Warp w;
    Incarnation found [$];
    bit [15:0] key;
    int response;
    int delay;
    string change;

    change = $sformatf("IDLE_LIMIT %0d to %0d after %0d idle cycles", first_limit, second_limit, idle);
    write_expect(IDLE_LIMIT, first_limit, 4'hF, OKAY);
    key = fresh_key();
    w = send(0, warp_of(0, 32'h3, key));
    settle(300);
    if (w.destination_entry[0] != entry || w.destination_lane[0] != 0 ||
        w.destination_entry[1] != entry || w.destination_lane[1] != 1)
      fail($sformatf("%s: lanes 0 and 1 went to entry %0d lane %0d and entry %0d lane %0d, expected entry %0d",
                     change, w.destination_entry[0], w.destination_lane[0], w.destination_entry[1],
                     w.destination_lane[1], entry));
    while (cycle_count - w.beat_cycle[0] < idle)
      wait_cycles(1);
    board.find_key(key, found);
    if (found.size() != 0) begin
      fail($sformatf("%s: the entry closed %0d cycles after its key beat, before the change", change,
                     found[0].done_cycle - w.beat_cycle[0]));
      return;
    end

    write_expect(IDLE_LIMIT, second_limit, 4'hF, OKAY);
    response = cycle_count;
    wait_key_done(key, latest + 100, found);
    if (found.size() != 1) begin
      fail($sformatf("%s: the entry did not close within %0d cycles of the write's response", change, latest + 100));
      return;
    end
    delay = found[0].done_cycle - response;
    if (found[0].entry != entry || found[0].count != 2)
      fail($sformatf("%s: ws_done gave entry %0d count %0d, expected entry %0d count 2", change, found[0].entry,
                     found[0].count, entry));
    if (delay < earliest || delay > latest)
      fail($sformatf("%s: completion %0d cycles after the write's response, expected %0d to %0d", change, delay,
                     earliest, latest));
    else
      note($sformatf("%s: completion %0d cycles after the write's response", change, delay));
  endtask

  // A new IDLE_LIMIT acts on an entry already open, whether it sets a limit,
  // shortens one that has already passed, or lengthens one.
  task automatic test_idle_limit();
    start();
    idle_limit_change(0, 530, 100, 0, -8, 20);
    idle_limit_change(5000, 330, 50, 8, -8, 20);
    idle_limit_change(1000, 330, 5000, 16, 4600, 4700);
    drain(1000);
    read_expect(STATUS, 32'h3F3F, 32'd32 << 8, OKAY);
  endtask

  task automatic test_core_reset();
    int withheld [$];

    start();
    foreach (source[b])
      repeat (12)
        void'(mixed_warp(b, 8, 80));
    source[0].continue_after_reset = 1'b1;
    source[1].paused = 1'b1;
    wait_cycles(120);

    // reset in mid-warp on pb0; pb1 and ws_rel wait with valid high
    while ((source[0].current == null || source[0].beat < 3 || source[0].beat > 12) && source[0].busy())
      wait_cycles(1);
    if (!source[0].busy())
      fail("pb0 ran out of warps before the core reset");
    want_rst_n = 1'b0;
    wait_cycles(2);
    source[1].paused = 1'b0;
    scheduler.release_entry(5);
    wait_cycles(5);
    want_rst_n = 1'b1;
    check_ready_returns(10);
    wait_drop(40);
    wait_releases(100);
    wait_sources_idle(4000);
    drain(6000);

    // completed warps keep their landing slots across a core reset
    scheduler.auto_release = 1'b0;
    foreach (source[b])
      repeat (8)
        void'(mixed_warp(b, 6, 90));
    wait_cycles(300);
    scheduler.done_hold = 1'b1;
    wait_cycles(100);
    for (int e = 0; e < ENTRIES; e++)
      if (!board.held[e]) begin
        scheduler.withheld[e] = 1'b1;
        withheld.push_back(e);
      end
    note($sformatf("%0d landing slots still with completed warps at the core reset", withheld.size()));
    if (withheld.size() == 0)
      fail("no warp completed before the second core reset");
    core_reset(6);
    scheduler.done_hold = 1'b0;
    scheduler.auto_release = 1'b1;
    wait_drop(40);
    foreach (source[b])
      repeat (8)
        void'(mixed_warp(b, 6, 90));
    wait_cycles(600);
    foreach (withheld[i])
      scheduler.withheld[withheld[i]] = 1'b0;
    scheduler.release_free(board);
    drain(6000);
  endtask

  task automatic test_axi_reset();
    Warp w;
    Incarnation found [$];
    bit [31:0] value;
    int result;
    bit [15:0] key;

    start();
    write_expect(IDLE_LIMIT, 32'h0, 4'hF, OKAY);
    foreach (source[b]) begin
      source[b].gap_percent = 10;
      repeat (14)
        void'(mixed_warp(b, 8, 85));
    end
    wait_cycles(200);

    // reset with a read and a write in progress
    response_ready_percent = 0;
    fork
      begin
        axi_read(ID, value, result);
        if (result != ABANDONED)
          note($sformatf("the read before the AXI4-Lite reset completed with %0d", result));
      end
      begin
        int write_response;
        axi_write(IDLE_LIMIT, 32'h0, 4'hF, write_response);
        if (write_response != ABANDONED)
          note($sformatf("the write before the AXI4-Lite reset completed with %0d", write_response));
      end
      begin
        wait_cycles(8);
        want_axi_rst_n = 1'b0;
        wait_cycles(12);
        want_axi_rst_n = 1'b1;
      end
    join
    response_ready_percent = 100;

    // first access right after the release, then the defaults
    fork
      read_expect(IDLE_LIMIT, 32'hFFFF, 32'h100, OKAY);
      write_expect(CONTROL, 32'h0, 4'hF, OKAY);
    join
    read_expect(ID, '1, ID_VALUE, OKAY);

    // again with the slave idle, its address and data readies high
    write_expect(IDLE_LIMIT, 32'h0, 4'hF, OKAY);
    wait_cycles(6);
    want_axi_rst_n = 1'b0;
    wait_cycles(10);
    want_axi_rst_n = 1'b1;
    read_expect(IDLE_LIMIT, 32'hFFFF, 32'h100, OKAY);
    wait_sources_idle(4000);
    wait_cycles(600);

    // the core side has the default idle limit again
    key = fresh_key();
    w = send(1, warp_of(1, 32'h00FF_0000, key));
    wait_sources_idle(100);
    wait_key_done(key, 800, found);
    if (found.size() != 1)
      fail("an entry did not close by idleness after the AXI4-Lite reset");
    else if (found[0].done_cycle - w.beat_cycle[2] < 256 || found[0].done_cycle - w.beat_cycle[2] > 600)
      fail($sformatf("idle close %0d cycles after the key beat, the default limit is 256",
                     found[0].done_cycle - w.beat_cycle[2]));
    drain(6000);
  endtask

  task automatic test_registers();
    bit [31:0] value;
    int result;
    bit [11:0] read_only [6] = '{ID, STATUS, MBIST_STATUS, MBIST_FAIL_BANKS, MBIST_FAIL_QUEUES, COMPLETED};
    bit [11:0] unmapped [5] = '{12'h024, 12'h028, 12'h100, 12'h7FC, 12'hFFC};

    start();

    // defaults
    read_expect(ID, '1, ID_VALUE, OKAY);
    read_expect(CONTROL, '1, 32'h0, OKAY);
    read_expect(IDLE_LIMIT, 32'hFFFF, 32'h100, OKAY);
    read_expect(STATUS, 32'h1_3F3F, 32'd32 << 8, OKAY);
    read_expect(MBIST_CONTROL, '1, 32'h0, OKAY);
    read_expect(MBIST_STATUS, '1, 32'h0, OKAY);
    read_expect(MBIST_FAIL_BANKS, '1, 32'h0, OKAY);
    read_expect(MBIST_FAIL_QUEUES, '1, 32'h0, OKAY);
    read_expect(COMPLETED, '1, 32'h0, OKAY);

    // IDLE_LIMIT by byte, with data ahead of the address and the other way round
    write_expect(IDLE_LIMIT, 32'h0000_1234, 4'hF, OKAY);
    read_expect(IDLE_LIMIT, 32'hFFFF, 32'h1234, OKAY);
    write_data_delay = 3;
    write_expect(IDLE_LIMIT, 32'hFFFF_FFAB, 4'h1, OKAY);
    read_expect(IDLE_LIMIT, 32'hFFFF, 32'h12AB, OKAY);
    write_data_delay = 0;
    write_address_delay = 3;
    write_expect(IDLE_LIMIT, 32'h0000_CD00, 4'h2, OKAY);
    read_expect(IDLE_LIMIT, 32'hFFFF, 32'hCDAB, OKAY);
    write_address_delay = 0;
    write_expect(IDLE_LIMIT, 32'h5555_5555, 4'hC, OKAY);
    read_expect(IDLE_LIMIT, 32'hFFFF, 32'hCDAB, OKAY);

    // read-only registers ignore writes, unmapped offsets answer SLVERR
    foreach (read_only[i])
      write_expect(read_only[i], 32'hFFFF_FFFF, 4'hF, OKAY);
    read_expect(ID, '1, ID_VALUE, OKAY);
    read_expect(STATUS, 32'h1_3F3F, 32'd32 << 8, OKAY);
    read_expect(MBIST_STATUS, '1, 32'h0, OKAY);
    read_expect(MBIST_FAIL_BANKS, '1, 32'h0, OKAY);
    read_expect(MBIST_FAIL_QUEUES, '1, 32'h0, OKAY);
    read_expect(COMPLETED, '1, 32'h0, OKAY);
    foreach (unmapped[i]) begin
      write_expect(unmapped[i], 32'hFFFF_FFFF, 4'hF, SLVERR);
      axi_read(unmapped[i], value, result);
      if (result != SLVERR)
        fail($sformatf("read of unmapped offset %h answered %0d", unmapped[i], result));
    end

    // a read and a write at once, responses held off at random
    response_ready_percent = 40;
    fork
      write_expect(IDLE_LIMIT, 32'h0, 4'hF, OKAY);
      read_expect(ID, '1, ID_VALUE, OKAY);
    join
    response_ready_percent = 100;

    // open entries and COMPLETED
    foreach (source[b])
      repeat (3)
        void'(unique_warp(b));
    for (int i = 0; i < 3; i++)
      void'(send(0, warp_of(0, 32'h0000_000F << (8 * i), fresh_key())));
    settle(600);
    read_expect(STATUS, 32'h3F3F, (32'd32 << 8) | 32'd3, OKAY);
    read_expect(COMPLETED, '1, board.completed, OKAY);
    write_expect(CONTROL, 32'h0, 4'hF, OKAY);
    wait_cycles(100);
    read_expect(STATUS, 32'h3F, 32'd3, OKAY);
    write_expect(CONTROL, 32'h1, 4'hF, OKAY);
    wait_cycles(8);
    read_expect(STATUS, 32'h3F, 32'd0, OKAY);
    drain(1000);
    read_expect(COMPLETED, '1, board.completed, OKAY);
    read_expect(STATUS, 32'h1_3F3F, 32'd32 << 8, OKAY);

    // core-side registers during a core reset
    want_rst_n = 1'b0;
    wait_cycles(4);
    read_expect(STATUS, '1, 32'h0, SLVERR);
    read_expect(COMPLETED, '1, 32'h0, SLVERR);
    read_expect(MBIST_STATUS, '1, 32'h0, SLVERR);
    read_expect(MBIST_FAIL_BANKS, '1, 32'h0, SLVERR);
    read_expect(MBIST_FAIL_QUEUES, '1, 32'h0, SLVERR);
    write_expect(MBIST_CONTROL, 32'h1, 4'hF, SLVERR);
    write_expect(CONTROL, 32'h1, 4'hF, SLVERR);
    read_expect(ID, '1, ID_VALUE, OKAY);
    write_expect(IDLE_LIMIT, 32'h77, 4'hF, OKAY);
    read_expect(IDLE_LIMIT, 32'hFFFF, 32'h77, OKAY);
    scheduler.paused = 1'b1;
    want_rst_n = 1'b1;
    check_ready_returns(10);
    wait_drop(40);
    read_expect(STATUS, 32'h1_3F3F, 32'h0, OKAY);
    scheduler.paused = 1'b0;
    wait_releases(100);
    wait_cycles(20);
    read_expect(MBIST_STATUS, '1, 32'h0, OKAY);
    read_expect(COMPLETED, '1, 32'h0, OKAY);
    read_expect(IDLE_LIMIT, 32'hFFFF, 32'h77, OKAY);
    read_expect(STATUS, 32'h1_3F3F, 32'd32 << 8, OKAY);

    foreach (source[b])
      repeat (2)
        void'(mixed_warp(b, 4, 80));
    drain(2000);
    read_expect(COMPLETED, '1, board.completed, OKAY);
  endtask

  task automatic test_mbist();
    int cycles;
    int repeated;
    bit [31:0] status;

    start();
    check_slice_mbist();
    foreach (source[b])
      repeat (3)
        void'(mixed_warp(b, 6, 80));
    drain(2000);

    run_mbist(cycles, status);
    $display("FIGURE mbist_cycles %0d", cycles);
    if (cycles >= 12000)
      fail($sformatf("MBIST took %0d cycles, 12000 or more", cycles));
    check_mbist_result(status, 32'h0, 32'h0);

    run_mbist(repeated, status, cycles / 3);
    if (repeated > cycles + 100)
      fail($sformatf("a START written while MBIST ran restarted it: %0d cycles against %0d", repeated, cycles));
    check_mbist_result(status, 32'h0, 32'h0);

    foreach (source[b])
      repeat (3)
        void'(mixed_warp(b, 6, 80));
    drain(2000);
  endtask

  task automatic test_mbist_fault();
    int cycles;
    int late;
    bit [31:0] status;

    start();

    rpk_fault_pkg::plant("u_slice2.g_bank[5].u_bank.u_ram.u_macro", 37, 11, 1'b1);
    rpk_fault_pkg::plant("u_slice0.g_bank[2].u_bank.u_ram.u_macro", 90, 40, 1'b0);
    run_mbist(cycles, status);
    if (rpk_fault_pkg::hits != 2)
      fail($sformatf("two bank faults were planted in %0d macro models", rpk_fault_pkg::hits));
    check_mbist_result(status, 32'h1 << 21 | 32'h1 << 2, 32'h0);

    // A START late in the test must not wipe what was found. The fault sits
    // in a low word, which every element of March C- has read by then.
    late = cycles * 14 / 15;
    rpk_fault_pkg::clear();
    rpk_fault_pkg::plant("g_keyq[1].u_keyq.u_ram.u_macro", 6, 77, 1'b0);
    run_mbist(cycles, status, late);
    if (rpk_fault_pkg::hits != 1)
      fail($sformatf("the key queue fault was planted in %0d macro models", rpk_fault_pkg::hits));
    check_mbist_result(status, 32'h0, 32'h2);

    // a core reset clears the result
    rpk_fault_pkg::clear();
    core_reset(6);
    check_ready_returns(10);
    wait_drop(40);
    wait_releases(100);
    read_expect(MBIST_STATUS, '1, 32'h0, OKAY);
    read_expect(MBIST_FAIL_BANKS, '1, 32'h0, OKAY);
    read_expect(MBIST_FAIL_QUEUES, '1, 32'h0, OKAY);

    foreach (source[b])
      repeat (2)
        void'(mixed_warp(b, 6, 80));
    drain(2000);
  endtask

  task automatic test_mbist_traffic();
    int cycles;
    bit [31:0] status;

    start();
    foreach (source[b])
      repeat (30)
        void'(mixed_warp(b, 8, 85));
    wait_cycles(250);

    // pile traffic up in every stage, with a completion waiting on ws_done, then start MBIST
    scheduler.done_hold = 1'b1;
    wait_cycles(30);
    foreach (egress_hold[b])
      egress_hold[b] = 1'b1;
    scheduler.paused = 1'b1;
    wait_cycles(150);
    stop_sources(100);
    if (ws_done_valid !== 1'b1)
      fail("no completion waiting on ws_done when MBIST starts");
    foreach (scheduler.withheld[e])
      scheduler.withheld[e] = e % 3 == 1;
    run_mbist(cycles, status);
    check_mbist_result(status, 32'h0, 32'h0);

    // The discarded warps never appear, and new traffic runs normally. A
    // third of the landing slots stays with the warp scheduler for a while,
    // so a grant kept across MBIST would show as a record in one of them.
    pause_sources(1'b0);
    foreach (source[b]) begin
      source[b].queue.delete();
      repeat (8)
        void'(mixed_warp(b, 8, 85));
    end
    wait_cycles(400);
    drain(6000);
  endtask

  // COMPLETED counts every completion taken on ws_done, also one taken on the
  // edge at which START clears the datapath, 7 edges after the one on which the
  // START write's address and data go in. ws_done_ready rises 4 to 8 edges
  // after that, so that takes fall on the clear edge and on either side of it.
  task automatic test_mbist_completed();
    int cycles;
    bit [31:0] status;
    bit [31:0] count_before;
    bit [31:0] count_after;
    int result;
    int transfers;
    int lead = 6;

    start();
    for (int delay = 4; delay <= 8; delay++) begin
      scheduler.done_hold = 1'b1;
      foreach (source[b])
        repeat (3)
          void'(unique_warp(b));
      settle(600);
      if (ws_done_valid !== 1'b1)
        fail("no completion waiting on ws_done before START");
      axi_read(COMPLETED, count_before, result);
      transfers = done_transfers;

      // aligned to axi_clk, the write goes in on the second rising edge of clk after its request
      if (axi_clk !== 1'b1)
        wait_cycles(1);
      fork
        begin
          wait_cycles(lead);
          run_mbist(cycles, status);
        end
        begin
          wait_cycles(lead + delay);
          scheduler.done_hold = 1'b0;
        end
        begin
          wait_cycles(lead + 1);
          if (!(write_active && write_start_cycle == cycle_count - 1 && write_address_done && write_data_done &&
                write_address == MBIST_CONTROL))
            fail("the START write did not go in on the edge the bench planned");
        end
      join
      check_mbist_result(status, 32'h0, 32'h0);

      axi_read(COMPLETED, count_after, result);
      transfers = done_transfers - transfers;
      if (count_after - count_before != transfers)
        fail($sformatf("ws_done_ready high %0d edges after the START write went in: %0d taken on ws_done, COMPLETED grew by %0d",
                       delay, transfers, count_after - count_before));
      else
        note($sformatf("ws_done_ready high %0d edges after the START write went in: %0d taken on ws_done and counted",
                       delay, transfers));
    end
    read_expect(COMPLETED, '1, board.completed, OKAY);

    foreach (source[b])
      repeat (2)
        void'(mixed_warp(b, 6, 80));
    drain(2000);
  endtask

  // ws_drop after a core reset, left waiting
  task automatic offer_drop();
    scheduler.drop_ready = 1'b0;
    core_reset(6);
    for (int waited = 0; waited < 40 && ws_drop_valid !== 1'b1; waited++)
      wait_cycles(1);
    if (ws_drop_valid !== 1'b1)
      fail("ws_drop_valid did not rise after the core reset");
  endtask

  // the drop held through MBIST
  task automatic hold_drop_through_mbist();
    int low = 0;

    while (!mbist_window)
      wait_cycles(1);
    while (mbist_window) begin
      low += ws_drop_valid !== 1'b1;
      wait_cycles(1);
    end
    if (low > 0)
      fail($sformatf("ws_drop_valid low for %0d cycles of MBIST with the drop not taken", low));
    repeat (16) begin
      wait_cycles(1);
      if (ws_drop_valid !== 1'b1) begin
        fail("no drop offered after MBIST");
        break;
      end
    end
    scheduler.drop_ready = 1'b1;
  endtask

  // the drop taken while MBIST runs
  task automatic take_drop_in_mbist(int cycles);
    while (!mbist_window)
      wait_cycles(1);
    wait_cycles(cycles);
    if (!mbist_window || ws_drop_valid !== 1'b1)
      fail($sformatf("no drop offered %0d cycles into MBIST", cycles));
    scheduler.drop_ready = 1'b1;
  endtask

  // the drop taken a set number of cycles after the START write
  task automatic take_drop_after_start(int start_cycle, int cycles);
    while (write_start_cycle < start_cycle)
      wait_cycles(1);
    while (cycle_count < write_start_cycle + cycles)
      wait_cycles(1);
    scheduler.drop_ready = 1'b1;
  endtask

  // A drop offered when START arrives stays offered until taken. Taken while
  // the test runs, it is followed by a drop of MBIST's own.
  task automatic test_mbist_drop();
    int cycles;
    int drops;
    int length;
    int start_cycle;
    bit [1:0] outcomes = '0;
    bit [31:0] status;

    start();
    for (int round = 0; round < 2; round++) begin
      offer_drop();
      drops = board.drops;
      fork
        run_mbist(cycles, status);
        if (round == 0)
          hold_drop_through_mbist();
        else
          take_drop_in_mbist(300);
      join
      check_mbist_result(status, 32'h0, 32'h0);
      if (board.drops - drops != round + 1)
        fail($sformatf("%0d drops taken across MBIST, expected %0d", board.drops - drops, round + 1));
      if (round == 0)
        length = mbist_window_end - write_start_cycle;
    end

    // Takes around the end of the test, where the scoreboard decides whether
    // the drop stood for MBIST's own. Both outcomes must occur.
    for (int offset = -3; offset <= 1; offset++) begin
      offer_drop();
      drops = board.drops;
      start_cycle = cycle_count;
      fork
        run_mbist(cycles, status);
        take_drop_after_start(start_cycle, length + offset);
      join
      if (board.drops - drops == 1 || board.drops - drops == 2)
        outcomes[board.drops - drops - 1] = 1'b1;
      else
        fail($sformatf("%0d drops taken across MBIST, expected 1 or 2", board.drops - drops));
    end
    if (outcomes != 2'b11)
      fail("the takes around the end of MBIST all fell on one side of it");

    foreach (source[b])
      repeat (2)
        void'(mixed_warp(b, 6, 80));
    drain(2000);
  endtask

  task automatic test_keyq_backlog();
    int stalled = 0;
    int waited = 0;

    // four landing slots, none given back while the backlog builds
    foreach (scheduler.withheld[e])
      scheduler.withheld[e] = e < 8 || e >= 12;
    start();
    scheduler.auto_release = 1'b0;
    repeat (24) begin
      Warp w = board.new_warp(0);
      for (int group = 0; group < 4; group++)
        set_keys(w, 8 * group, 8 * group + 7, fresh_key());
      void'(send(0, w));
    end
    while (stalled < 100 && waited < 2000) begin
      wait_cycles(1);
      waited++;
      stalled = in_ready[0] === 1'b1 ? 0 : stalled + 1;
    end
    if (stalled < 100)
      fail("pb0 ingress never stalled behind the directory");
    note($sformatf("pb0 stalled after %0d beats", source[0].beats_accepted));

    // release while the backlog is read and new key beats arrive
    repeat (6)
      void'(mixed_warp(1, 12, 80));
    scheduler.auto_release = 1'b1;
    foreach (scheduler.withheld[e])
      scheduler.withheld[e] = 1'b0;
    scheduler.release_free(board);
    repeat (6)
      void'(mixed_warp(0, 12, 80));
    drain(8000);

    fill_warp_slots();
    drain(8000);
    fill_behind_directory();
    drain(8000);
    land_in_turn();
    drain(8000);
  endtask

  // A block fills its warp slots while no landing slot is held, and then one
  // landing slot is released. Its eight warps have one active lane each and
  // one key, so they join one destination warp in that slice and land at its
  // positions 0 to 7 in the order of their warp slots. Only one block sends at
  // a time, since the slice that an opening goes to would otherwise depend on
  // the order of the releases. The lane moves on by one bank a round, so that
  // each destination slice takes the lane of every bank from every warp slot.
  task automatic land_in_turn();
    int waited;
    int slice;
    int offset;
    int block;
    bit [15:0] key;

    scheduler.auto_release = 1'b0;
    foreach (scheduler.withheld[e])
      scheduler.withheld[e] = 1'b1;
    core_reset(6);
    wait_drop(40);

    for (int round = 0; round < ENTRIES; round++) begin
      slice = round / SLOTS;
      offset = round % SLOTS;
      block = round % BLOCKS;
      key = fresh_key();
      for (int slot = 0; slot < SLOTS; slot++)
        void'(send(block, warp_of(block, 32'h1 << ((slot + offset) % 8), key)));
      wait_sources_idle(SLOTS * BEATS + 100);

      scheduler.release_entry(SLOTS * slice + offset);
      waited = 0;
      while (board.outstanding > 0 && waited < 600) begin
        wait_cycles(1);
        waited++;
      end
      scheduler.flush_request = 1'b1;
      while (!board.idle() && waited < 800) begin
        wait_cycles(1);
        waited++;
      end
      if (!board.idle()) begin
        fail($sformatf("pb%0d, warps landing in turn in slice %0d: %0d records outstanding, %0d completions missing",
                       block, slice, board.outstanding, board.unreported()));
        break;
      end
    end
  endtask

  // With no landing slot held no record can leave, so every slice must take
  // exactly eight warps with active lanes and then hold the first beat of the
  // ninth. Released afterwards, the full slots drain through all destinations.
  task automatic fill_warp_slots();
    int taken [BLOCKS];
    Warp w;

    foreach (scheduler.withheld[e])
      scheduler.withheld[e] = 1'b1;
    core_reset(6);
    wait_drop(40);
    foreach (source[b]) begin
      taken[b] = source[b].beats_accepted;
      repeat (SLOTS + 1) begin
        w = mixed_warp(b, 12, 85);
        w.mask[random.below(LANES)] = 1'b1;
      end
    end
    wait_cycles((SLOTS + 1) * BEATS + 200);
    foreach (source[b]) begin
      if (source[b].beats_accepted - taken[b] != SLOTS * BEATS)
        fail($sformatf("pb%0d took %0d beats with no landing slot held, expected the %0d of eight warps", b,
                       source[b].beats_accepted - taken[b], SLOTS * BEATS));
      else if (!source[b].presenting || source[b].beat != 0 || in_ready[b] !== 1'b0)
        fail($sformatf("pb%0d is not holding the first beat of its ninth warp", b));
    end
  endtask

  // The same without a reset, after every warp slot has been used once: pb0
  // opens all 32 entries, then a new key finds no free entry and waits, and
  // no completed entry is given back. pb0 has that warp and seven more in its
  // slots, the other blocks eight.
  task automatic fill_behind_directory();
    int taken [BLOCKS];
    Warp w;

    write_expect(IDLE_LIMIT, 32'h0, 4'hF, OKAY);
    scheduler.auto_release = 1'b0;
    foreach (scheduler.withheld[e])
      scheduler.withheld[e] = 1'b1;
    repeat (ENTRIES / 4) begin
      w = board.new_warp(0);
      for (int group = 0; group < 4; group++)
        set_keys(w, 8 * group, 8 * group + 7, fresh_key());
      void'(send(0, w));
    end
    settle(600);
    if (board.unreported() != ENTRIES)
      fail($sformatf("%0d entries open, expected all %0d", board.unreported(), ENTRIES));

    foreach (source[b])
      taken[b] = source[b].beats_accepted;
    void'(send(0, warp_of(0, 32'h1, fresh_key())));
    foreach (source[b])
      repeat (b == 0 ? SLOTS : SLOTS + 1) begin
        w = board.new_warp(b);
        for (int group = 0; group < 4; group++)
          set_keys(w, 8 * group, 8 * group + 7, fresh_key());
        void'(send(b, w));
      end
    wait_cycles((SLOTS + 1) * BEATS + 200);
    foreach (source[b])
      if (source[b].beats_accepted - taken[b] != SLOTS * BEATS)
        fail($sformatf("pb%0d took %0d beats behind a stalled directory, expected the %0d of eight warps", b,
                       source[b].beats_accepted - taken[b], SLOTS * BEATS));
    write_expect(IDLE_LIMIT, 32'h100, 4'hF, OKAY);
  endtask

  task automatic test_empty_warps();
    int waited = 0;
    int taken_before;

    // two landing slots and new keys on every key beat stall the directory
    foreach (scheduler.withheld[e])
      scheduler.withheld[e] = e != 0 && e != 17;
    start();
    scheduler.auto_release = 1'b0;
    repeat (6) begin
      Warp w = board.new_warp(0);
      w.mask = '0;
      for (int group = 0; group < 4; group++)
        set_keys(w, 8 * group, 8 * group + 7, fresh_key());
      void'(send(0, w));
    end
    wait_cycles(250);

    // empty warps pass the stalled directory
    taken_before = source[1].beats_accepted;
    repeat (24)
      void'(send(1, warp_of(1, 32'h0, fresh_key())));
    while (source[1].busy() && waited < 24 * BEATS + 300) begin
      wait_cycles(1);
      waited++;
    end
    if (source[1].busy())
      fail($sformatf("empty warps held up by the stalled directory: %0d of %0d beats taken",
                     source[1].beats_accepted - taken_before, 24 * BEATS));

    // partly empty warps, then traffic resumes
    repeat (6) begin
      Warp w = board.new_warp(2);
      w.mask = 32'hFF00_00FF & random.next();
      for (int lane = 0; lane < LANES; lane++)
        w.keys[lane] = 16'h1000 + 16'(random.below(6)) * 16'h0111;
      void'(send(2, w));
    end
    wait_cycles(200);
    scheduler.auto_release = 1'b1;
    foreach (scheduler.withheld[e])
      scheduler.withheld[e] = 1'b0;
    scheduler.release_free(board);
    foreach (source[b]) begin
      repeat (4)
        void'(mixed_warp(b, 6, 80));
      repeat (2)
        void'(send(b, warp_of(b, 32'h0, fresh_key())));
    end
    drain(8000);
  endtask

  // End of run

  function automatic void finish_run();
    if (finished)
      return;
    board.final_check();
    $display("SUMMARY test=%s seed=%0d cycles=%0d beats_in=%0d records_out=%0d completions=%0d releases=%0d ignored_releases=%0d drops=%0d errors=%0d",
             test_name, seed, cycle_count, board.beats_in, board.records_out, board.dones, board.releases_taken,
             board.releases_ignored, board.drops, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    finished = 1'b1;
    $finish;
  endfunction

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random = new(seed);
    board = new();
    scheduler = new();
    foreach (source[b])
      source[b] = new(b);

    if (test_name == "workload")
      test_workload();
    else if (test_name == "conflicts")
      test_conflicts();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "directory") begin
      test_directory();
      test_idle_limit();
    end
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "axi_reset")
      test_axi_reset();
    else if (test_name == "registers")
      test_registers();
    else if (test_name == "mbist") begin
      test_mbist();
      test_mbist_drop();
    end
    else if (test_name == "mbist_fault")
      test_mbist_fault();
    else if (test_name == "mbist_traffic") begin
      test_mbist_traffic();
      test_mbist_completed();
    end
    else if (test_name == "keyq_backlog")
      test_keyq_backlog();
    else if (test_name == "empty_warps")
      test_empty_warps();
    else
      fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
