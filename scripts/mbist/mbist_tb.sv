// MBIST of the whole routed netlist through the AXI4-Lite port, then traffic
module mbist_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import rpk_tb_pkg::BLOCKS;
  import rpk_tb_pkg::LANES;
  import rpk_tb_pkg::ENTRIES;
  import rpk_tb_pkg::BEATS;
  import rpk_tb_pkg::Warp;
  import rpk_tb_pkg::mix;

  // register offsets
  localparam bit [11:0] ID = 12'h000;
  localparam bit [11:0] STATUS = 12'h00C;
  localparam bit [11:0] MBIST_CONTROL = 12'h010;
  localparam bit [11:0] MBIST_STATUS = 12'h014;
  localparam bit [11:0] MBIST_FAIL_BANKS = 12'h018;
  localparam bit [11:0] MBIST_FAIL_QUEUES = 12'h01C;
  localparam bit [11:0] COMPLETED = 12'h020;
  localparam bit [23:0] ID_CODE = 24'h52504B;

  // The layout revision in ID bits 7:0 is the release's unless
  // +layout_revision=HH names that of the netlist under test.
  bit [7:0] layout_revision = 8'h02;
  initial void'($value$plusargs("layout_revision=%h", layout_revision));

  localparam int OKAY = 0;
  localparam int NO_RESPONSE = -1;

  localparam int MBIST_LIMIT = 12000;
  localparam int CYCLE_LIMIT = 60000;
  localparam int BANKS = 8;

  // Clocks
  //
  // The first edge comes 10 ns in. With delays, the inputs set at time 0
  // take up to a nanosecond to pass the buffers, and an edge in that time
  // fails the cells' timing checks on values that the reset then clears.
  real period_ns = 0.83333;
  logic clk = 1'b0;
  logic axi_clk = 1'b0;
  logic test_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #10.0;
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
  wire [39:0] scan_out;

  logic in_valid [BLOCKS];
  wire in_ready [BLOCKS];
  logic in_first [BLOCKS];
  logic [511:0] in_data [BLOCKS];
  logic [127:0] in_key [BLOCKS];
  logic [7:0] in_mask [BLOCKS];
  wire out_valid [BLOCKS];
  logic out_ready [BLOCKS];
  wire [511:0] out_data [BLOCKS];
  wire [7:0] out_lane_valid [BLOCKS];
  wire [23:0] out_slot [BLOCKS];
  wire [15:0] out_group [BLOCKS];
  wire [15:0] out_record [BLOCKS];

  logic ws_rel_valid = 1'b0;
  wire ws_rel_ready;
  logic [4:0] ws_rel_entry = '0;
  logic ws_flush_valid = 1'b0;
  wire ws_flush_ready;
  wire ws_done_valid;
  logic ws_done_ready = 1'b0;
  wire [4:0] ws_done_entry;
  wire [15:0] ws_done_key;
  wire [5:0] ws_done_count;
  wire ws_drop_valid;
  logic ws_drop_ready = 1'b0;

  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [11:0] s_axi_awaddr = '0;
  logic [2:0] s_axi_awprot = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  wire [1:0] s_axi_bresp;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  logic [11:0] s_axi_araddr = '0;
  logic [2:0] s_axi_arprot = '0;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;

  initial
    for (int b = 0; b < BLOCKS; b++) begin
      in_valid[b] = 1'b0;
      in_first[b] = 1'b0;
      in_data[b] = '0;
      in_key[b] = '0;
      in_mask[b] = '0;
      out_ready[b] = 1'b0;
    end

`define MBIST_BLOCK_PORTS(n) \
    .pb``n``_in_valid      (in_valid[n]), \
    .pb``n``_in_ready      (in_ready[n]), \
    .pb``n``_in_first      (in_first[n]), \
    .pb``n``_in_data       (in_data[n]), \
    .pb``n``_in_key        (in_key[n]), \
    .pb``n``_in_mask       (in_mask[n]), \
    .pb``n``_out_valid     (out_valid[n]), \
    .pb``n``_out_ready     (out_ready[n]), \
    .pb``n``_out_data      (out_data[n]), \
    .pb``n``_out_lane_valid(out_lane_valid[n]), \
    .pb``n``_out_slot      (out_slot[n]), \
    .pb``n``_out_group     (out_group[n]), \
    .pb``n``_out_record    (out_record[n]),

  rpk_top dut (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .test_clk      (test_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    `MBIST_BLOCK_PORTS(0)
    `MBIST_BLOCK_PORTS(1)
    `MBIST_BLOCK_PORTS(2)
    `MBIST_BLOCK_PORTS(3)
    .ws_rel_valid  (ws_rel_valid),
    .ws_rel_ready  (ws_rel_ready),
    .ws_rel_entry  (ws_rel_entry),
    .ws_flush_valid(ws_flush_valid),
    .ws_flush_ready(ws_flush_ready),
    .ws_done_valid (ws_done_valid),
    .ws_done_ready (ws_done_ready),
    .ws_done_entry (ws_done_entry),
    .ws_done_key   (ws_done_key),
    .ws_done_count (ws_done_count),
    .ws_drop_valid (ws_drop_valid),
    .ws_drop_ready (ws_drop_ready),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp)
  );

`undef MBIST_BLOCK_PORTS

  // errors
  int errors = 0;
  int cycle = 0;

  function automatic void error(string text);
    errors++;
    if (errors <= 40)
      $display("MBIST ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic void note(string text);
    $display("MBIST NOTE cycle %0d: %s", cycle, text);
  endfunction

  // Sources
  //
  // One queue of warps per processing block. A warp is sent whole, and a
  // paused source starts no new warp.
  Warp warps [$];
  int warp_entry [$];
  Warp queue [BLOCKS][$];
  Warp current [BLOCKS];
  int beat [BLOCKS];
  bit presenting [BLOCKS];
  bit paused = 1'b0;
  bit [15:0] next_key = 16'h8000;

  // scoreboard
  bit held [ENTRIES];
  int entry_warp [ENTRIES];
  int entry_records [ENTRIES];
  int records_out = 0;
  int records_correct = 0;
  int dones = 0;
  int dones_since_reset = 0;
  bit drop_expected = 1'b0;

  // warp scheduler
  int release_queue [$];
  bit release_presenting = 1'b0;
  bit release_paused = 1'b0;
  bit egress_hold = 1'b0;
  bit done_hold = 1'b0;

  // MBIST window, from the first poll that shows it running to the first sign of its end
  bit mbist_window = 1'b0;
  int mbist_window_end = -1000;

  initial
    for (int b = 0; b < BLOCKS; b++) begin
      current[b] = null;
      beat[b] = 0;
      presenting[b] = 1'b0;
    end

  initial
    for (int e = 0; e < ENTRIES; e++) begin
      held[e] = 1'b0;
      entry_warp[e] = -1;
      entry_records[e] = 0;
    end

  // AXI4-Lite master, one write or read at a time
  bit write_request = 1'b0;
  bit write_active = 1'b0;
  bit write_address_done;
  bit write_data_done;
  bit [11:0] write_address;
  bit [31:0] write_data;
  int write_result;
  int write_start_cycle;
  bit write_finished;

  bit read_request = 1'b0;
  bit read_active = 1'b0;
  bit read_address_done;
  bit [11:0] read_address;
  logic [31:0] read_value;
  int read_result;
  int read_start_cycle;
  int read_end_cycle;
  bit read_finished;

  event sampled;

  // Cycle loop
  //
  // Without delays, inputs change on the falling edge of clk and the
  // handshakes of the next rising edge are read a picosecond later. The
  // netlist moves only on rising edges, so this is free of races. With
  // delays, the loop follows a copy of the clocks late by the registers'
  // clock latency, and drives and reads at the port budgets within the cycle.
  real latency_ns = 0.0;
  real drive_ns;
  real sample_ns;
  logic bench_clk = 1'b0;
  logic bench_axi_clk = 1'b0;
  bit axi_edge_next;
  bit annotated = 1'b0;

  always @(clk) bench_clk <= #(latency_ns) clk;
  always @(axi_clk) bench_axi_clk <= #(latency_ns) axi_clk;

  initial begin
    string sdf_file;
    void'($value$plusargs("latency_ns=%f", latency_ns));
    drive_ns = period_ns / 2.0;
    sample_ns = drive_ns + 0.001;
    void'($value$plusargs("drive_ns=%f", drive_ns));
    void'($value$plusargs("sample_ns=%f", sample_ns));
    if ($value$plusargs("sdf=%s", sdf_file)) begin
      $sdf_annotate(sdf_file, dut);
      annotated = 1'b1;
      note($sformatf("delays from %s, clock latency %.3f ns, inputs driven at %.3f ns and outputs read at %.3f ns",
                     sdf_file, latency_ns, drive_ns, sample_ns));
    end
    if (sample_ns <= drive_ns || sample_ns >= period_ns) begin
      error($sformatf("outputs read at %.3f ns, not between the drive at %.3f ns and the period", sample_ns, drive_ns));
      finish_run();
    end
  end

  // Output delay from the clk port, the least and most seen on the core's
  // handshake outputs. With delays annotated it must not be 0.
  realtime clk_rise = 0.0;
  realtime output_delay_least = 1.0e9;
  realtime output_delay_most = 0.0;
  wire [15:0] handshakes = {in_ready[0], in_ready[1], in_ready[2], in_ready[3], out_valid[0], out_valid[1],
                            out_valid[2], out_valid[3], ws_rel_ready, ws_flush_ready, ws_done_valid, ws_drop_valid,
                            4'h0};

  always @(posedge clk) clk_rise = $realtime;
  initial forever begin
    @(handshakes);
    if (rst_n === 1'b1 && !$isunknown(handshakes)) begin
      if ($realtime - clk_rise < output_delay_least)
        output_delay_least = $realtime - clk_rise;
      if ($realtime - clk_rise > output_delay_most)
        output_delay_most = $realtime - clk_rise;
    end
  end

  initial
    forever begin
      @(posedge bench_clk);
      axi_edge_next = bench_axi_clk == 1'b0;
      #(drive_ns);
      drive();
      #(sample_ns - drive_ns);
      sample();
      cycle++;
      if (cycle > CYCLE_LIMIT) begin
        error("watchdog: the run took too many cycles");
        finish_run();
      end
      -> sampled;
    end

  function automatic void drive();
    for (int b = 0; b < BLOCKS; b++) begin
      if (!presenting[b]) begin
        in_valid[b] = 1'b0;
        if (current[b] == null && !paused && queue[b].size() > 0) begin
          current[b] = queue[b].pop_front();
          beat[b] = 0;
        end
        if (current[b] != null) begin
          current[b].beat(beat[b], in_data[b], in_key[b], in_mask[b]);
          in_first[b] = beat[b] == 0;
          in_valid[b] = 1'b1;
          presenting[b] = 1'b1;
        end
      end
      out_ready[b] = rst_n && !egress_hold;
    end

    if (!release_presenting && !release_paused && release_queue.size() > 0) begin
      ws_rel_entry = 5'(release_queue.pop_front());
      release_presenting = 1'b1;
    end
    ws_rel_valid = release_presenting;
    ws_done_ready = rst_n && !done_hold;
    ws_drop_ready = rst_n;

    if (axi_edge_next)
      drive_axi();
  endfunction

  function automatic void drive_axi();
    if (write_request && !write_active) begin
      write_request = 1'b0;
      write_active = 1'b1;
      write_address_done = 1'b0;
      write_data_done = 1'b0;
      write_start_cycle = cycle;
    end
    s_axi_awvalid = write_active && !write_address_done;
    s_axi_awaddr = write_address;
    s_axi_wvalid = write_active && !write_data_done;
    s_axi_wdata = write_data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = write_active;

    if (read_request && !read_active) begin
      read_request = 1'b0;
      read_active = 1'b1;
      read_address_done = 1'b0;
      read_start_cycle = cycle;
    end
    s_axi_arvalid = read_active && !read_address_done;
    s_axi_araddr = read_address;
    s_axi_rready = read_active;
  endfunction

  function automatic void sample();
    bit settled = rst_n === 1'b1 && cycle > 4;

    // control outputs known out of reset
    if (settled) begin
      for (int b = 0; b < BLOCKS; b++)
        if ($isunknown({in_ready[b], out_valid[b]}))
          error($sformatf("pb%0d ready or valid unknown", b));
      if ($isunknown({ws_rel_ready, ws_flush_ready, ws_done_valid, ws_drop_valid}))
        error("a ws_ ready or valid is unknown");
      if ($isunknown({s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_arready, s_axi_rvalid}))
        error("an AXI4-Lite ready or valid is unknown");
    end

    // while MBIST runs no port is ready and nothing is offered
    if (mbist_window) begin
      bit any_ready = ws_rel_ready === 1'b1 || ws_flush_ready === 1'b1 || ws_drop_valid === 1'b1;
      for (int b = 0; b < BLOCKS; b++)
        any_ready |= in_ready[b] === 1'b1;
      if (any_ready) begin
        mbist_window = 1'b0;
        mbist_window_end = cycle;
      end else begin
        for (int b = 0; b < BLOCKS; b++)
          if (out_valid[b] === 1'b1 && out_ready[b])
            error($sformatf("pb%0d_out beat taken while MBIST runs", b));
        if (ws_done_valid === 1'b1 && ws_done_ready)
          error("ws_done taken while MBIST runs");
      end
    end

    // ingress
    for (int b = 0; b < BLOCKS; b++)
      if (in_valid[b] && in_ready[b] === 1'b1) begin
        if (mbist_window)
          error($sformatf("pb%0d_in beat taken while MBIST runs", b));
        ingress_beat(b);
      end

    // egress
    for (int b = 0; b < BLOCKS; b++)
      if (out_valid[b] === 1'b1 && out_ready[b]) begin
        if ($isunknown({out_lane_valid[b], out_slot[b], out_group[b], out_record[b]}))
          error($sformatf("pb%0d_out beat with unknown lane valid, slot, group or record", b));
        else if (out_lane_valid[b] == 8'h0)
          error($sformatf("pb%0d_out beat with no valid position", b));
        else
          for (int k = 0; k < 8; k++)
            if (out_lane_valid[b][k])
              egress_record(b, k, out_slot[b][3 * k +: 3], out_group[b][2 * k +: 2], out_record[b][2 * k +: 2],
                            out_data[b][64 * k +: 64]);
      end

    // warp scheduler
    if (ws_rel_valid && ws_rel_ready === 1'b1) begin
      if (held[ws_rel_entry])
        error($sformatf("entry %0d released while the block holds it", ws_rel_entry));
      held[ws_rel_entry] = 1'b1;
      entry_warp[ws_rel_entry] = -1;
      entry_records[ws_rel_entry] = 0;
      release_presenting = 1'b0;
    end
    if (ws_done_valid === 1'b1 && ws_done_ready)
      done_taken(ws_done_entry, ws_done_key, ws_done_count);
    if (ws_drop_valid === 1'b1 && ws_drop_ready) begin
      if (!drop_expected)
        error("ws_drop without a core reset or MBIST before it");
      drop_expected = 1'b0;
      release_all();
    end

    if (axi_edge_next)
      sample_axi();
  endfunction

  function automatic void sample_axi();
    if (s_axi_awvalid && s_axi_awready === 1'b1)
      write_address_done = 1'b1;
    if (s_axi_wvalid && s_axi_wready === 1'b1)
      write_data_done = 1'b1;
    if (write_active && s_axi_bvalid === 1'b1 && s_axi_bready) begin
      if (!write_address_done || !write_data_done)
        error("AXI4-Lite write response before its address and data were taken");
      write_active = 1'b0;
      write_result = $isunknown(s_axi_bresp) ? NO_RESPONSE : int'(s_axi_bresp);
      write_finished = 1'b1;
    end
    if (s_axi_arvalid && s_axi_arready === 1'b1)
      read_address_done = 1'b1;
    if (read_active && s_axi_rvalid === 1'b1 && s_axi_rready) begin
      if (!read_address_done)
        error("AXI4-Lite read response before its address was taken");
      read_active = 1'b0;
      read_result = $isunknown(s_axi_rresp) ? NO_RESPONSE : int'(s_axi_rresp);
      read_value = s_axi_rdata;
      read_finished = 1'b1;
      read_end_cycle = cycle;
    end
  endfunction

  // Scoreboard
  //
  // Keys are never shared between warps, so each warp fills one destination
  // warp of its own, and its active lanes take destination lanes 0, 1, 2 and
  // on in increasing lane order.
  function automatic void ingress_beat(int b);
    Warp w = current[b];
    if (beat[b] == 0)
      w.records_left = 4 * w.active_lanes();
    w.beats_taken = beat[b] + 1;
    presenting[b] = 1'b0;
    beat[b]++;
    if (beat[b] == BEATS)
      current[b] = null;
  endfunction

  function automatic int lane_rank(Warp w, int lane);
    int rank = 0;
    for (int other = 0; other < lane; other++)
      rank += w.mask[other];
    return rank;
  endfunction

  function automatic void egress_record(int block, int position, int slot, int group, int record, bit [63:0] data);
    int e = 8 * block + slot;
    int destination_lane = 8 * group + position;
    bit [31:0] head = data[63:32];
    int id = head[31:10];
    int lane = head[5:1];
    int number = head[7:6];
    Warp w;
    string where = $sformatf("pb%0d_out position %0d (entry %0d lane %0d record %0d)", block, position, e,
                             destination_lane, record);

    records_out++;
    if ($isunknown(data) || data[31:0] != mix(head) || id >= warps.size()) begin
      error($sformatf("%s: record %h is not one that was sent", where, data));
      return;
    end
    w = warps[id];
    where = $sformatf("%s, warp %0d of pb%0d lane %0d record %0d", where, id, w.block, lane, number);
    if (head[9:8] != w.block || number != record || !head[0] || !w.mask[lane])
      error($sformatf("%s: source, record number or active bit wrong", where));
    else if (w.dead)
      error($sformatf("%s: record of a warp discarded by MBIST left the block", where));
    else if (4 * number + lane / 8 >= w.beats_taken)
      error($sformatf("%s: record left before its ingress beat was taken", where));
    else if (!held[e])
      error($sformatf("%s: landing slot not held by the block", where));
    else if (w.taken[lane][number])
      error($sformatf("%s: record left twice", where));
    else if (warp_entry[id] >= 0 && warp_entry[id] != e)
      error($sformatf("%s: earlier records of the warp went to entry %0d", where, warp_entry[id]));
    else if (entry_warp[e] >= 0 && entry_warp[e] != id)
      error($sformatf("%s: entry already holds warp %0d", where, entry_warp[e]));
    else if (destination_lane != lane_rank(w, lane))
      error($sformatf("%s: expected destination lane %0d", where, lane_rank(w, lane)));
    else begin
      warp_entry[id] = e;
      entry_warp[e] = id;
      entry_records[e]++;
      w.taken[lane][number] = 1'b1;
      w.records_left--;
      records_correct++;
    end
  endfunction

  function automatic void done_taken(int e, bit [15:0] key, int count);
    Warp w;
    dones++;
    dones_since_reset++;
    if (!held[e]) begin
      error($sformatf("ws_done for entry %0d, which the block does not hold", e));
      return;
    end
    held[e] = 1'b0;
    release_queue.push_back(e);
    if (entry_warp[e] < 0) begin
      error($sformatf("ws_done entry %0d key %h count %0d, but no record reached it", e, key, count));
      return;
    end
    w = warps[entry_warp[e]];
    if (key != w.keys[0] || count != w.active_lanes() || w.records_left != 0 || entry_records[e] != 4 * count)
      error($sformatf("ws_done entry %0d key %h count %0d: warp %0d has key %h, %0d active lanes, %0d records left",
                      e, key, count, w.id, w.keys[0], w.active_lanes(), w.records_left));
    entry_warp[e] = -1;
    entry_records[e] = 0;
  endfunction

  function automatic void release_all();
    for (int e = 0; e < ENTRIES; e++)
      if (!held[e])
        release_queue.push_back(e);
  endfunction

  // Every warp that entered is lost, and so is every grant.
  function automatic void drop_all();
    foreach (warps[i])
      if (warps[i].beats_taken > 0)
        warps[i].dead = 1'b1;
    for (int e = 0; e < ENTRIES; e++) begin
      held[e] = 1'b0;
      entry_warp[e] = -1;
      entry_records[e] = 0;
    end
    release_queue.delete();
    release_presenting = 1'b0;
    drop_expected = 1'b1;
  endfunction

  // One key for all lanes, a few lanes off in some warps
  function automatic void send(int block, int inactive);
    Warp w = new(warps.size(), block);
    next_key++;
    for (int lane = 0; lane < LANES; lane++)
      w.keys[lane] = next_key;
    for (int i = 0; i < inactive; i++)
      w.mask[(7 * w.id + 5 * i + 3) % LANES] = 1'b0;
    warps.push_back(w);
    warp_entry.push_back(-1);
    queue[block].push_back(w);
  endfunction

  function automatic int outstanding();
    int count = 0;
    foreach (warps[i])
      if (!warps[i].dead && warps[i].beats_taken > 0)
        count += warps[i].records_left;
    return count;
  endfunction

  function automatic int warps_inside();
    int count = 0;
    foreach (warps[i])
      count += !warps[i].dead && warps[i].beats_taken > 0 && warps[i].records_left > 0;
    return count;
  endfunction

  function automatic bit sources_busy();
    for (int b = 0; b < BLOCKS; b++)
      if (current[b] != null || queue[b].size() > 0)
        return 1'b1;
    return 1'b0;
  endfunction

  // Common tasks
  task automatic wait_cycles(int count);
    repeat (count) @(sampled);
  endtask

  task automatic finish_run();
    note($sformatf("handshake outputs changed %.3f to %.3f ns after the rising edge of clk",
                   output_delay_least, output_delay_most));
    if (annotated && output_delay_most == 0.0)
      error("delays were annotated, but every output changed with the clock edge");
    if (errors == 0)
      $display("MBIST PASS");
    else
      $error("MBIST FAIL: %0d errors", errors);
    $finish;
  endtask

  task automatic axi_write(bit [11:0] address, bit [31:0] data);
    int waited = 0;
    write_address = address;
    write_data = data;
    write_finished = 1'b0;
    write_request = 1'b1;
    while (!write_finished && waited < 2000) begin
      @(sampled);
      waited++;
    end
    if (!write_finished) begin
      error($sformatf("AXI4-Lite write to %h never completed", address));
      finish_run();
    end
    if (write_result != OKAY)
      error($sformatf("write of %h to %h answered %0d", data, address, write_result));
  endtask

  task automatic axi_read(bit [11:0] address, output logic [31:0] data);
    int waited = 0;
    read_address = address;
    read_finished = 1'b0;
    read_request = 1'b1;
    while (!read_finished && waited < 2000) begin
      @(sampled);
      waited++;
    end
    if (!read_finished) begin
      error($sformatf("AXI4-Lite read of %h never completed", address));
      finish_run();
    end
    data = read_value;
    if (read_result != OKAY)
      error($sformatf("read of %h answered %0d", address, read_result));
    else if ($isunknown(data))
      error($sformatf("read of %h gave %h, with unknown bits", address, data));
  endtask

  task automatic read_expect(bit [11:0] address, bit [31:0] mask, bit [31:0] expected, string name);
    logic [31:0] value;
    axi_read(address, value);
    if ((value & mask) !== (expected & mask))
      error($sformatf("%s read %h, expected %h under mask %h", name, value, expected, mask));
  endtask

  task automatic wait_drop(int limit);
    int waited = 0;
    while (drop_expected && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (drop_expected)
      error($sformatf("ws_drop_valid did not come within %0d cycles", limit));
  endtask

  task automatic wait_releases(int limit);
    int waited = 0;
    while ((release_queue.size() > 0 || release_presenting) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (release_queue.size() > 0 || release_presenting)
      fail_wait($sformatf("landing slot releases not taken within %0d cycles", limit));
  endtask

  task automatic fail_wait(string text);
    error(text);
    finish_run();
  endtask

  // Resets
  task automatic reset_both();
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    wait_cycles(10);
    drop_all();
    // The resets are released a quarter period after the bench's clock edge,
    // not with the other inputs half a period after it: the release reaches
    // the synchronizers' first stage through the port buffers and the reset
    // buffers, about 400 ps at SS, which from half a period lands it on the
    // next clock edge there. A release inside the first stage's removal
    // window leaves its model unknown, which in silicon the second stage
    // resolves.
    @(posedge bench_clk);
    #(period_ns / 4.0);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    wait_drop(40);
    wait_releases(200);
    read_expect(ID, '1, {ID_CODE, layout_revision}, "ID");
  endtask

  // MBIST
  //
  // Started by a write of START and polled until done. The cycle count runs
  // from the start of the write to the end of the read that sees done.
  task automatic run_mbist(output int cycles, output logic [31:0] status);
    int begin_cycle;
    int polls = 0;
    bit running_seen = 1'b0;

    paused = 1'b1;
    release_paused = 1'b1;
    axi_write(MBIST_CONTROL, 32'h1);
    begin_cycle = write_start_cycle;
    status = '0;
    while (polls < 4000) begin
      axi_read(MBIST_STATUS, status);
      polls++;
      if (status[0] === 1'b1 && !running_seen) begin
        running_seen = 1'b1;
        drop_all();
        mbist_window = 1'b1;
        egress_hold = 1'b0;
        done_hold = 1'b0;
        for (int b = 0; b < BLOCKS; b++)
          queue[b].delete();
        read_expect(STATUS, 32'h1_0000, 32'h1_0000, "STATUS while MBIST runs");
      end
      if (status[0] === 1'b1 && !mbist_window && read_start_cycle > mbist_window_end + 16)
        error("a port became ready or ws_drop came while MBIST_STATUS still shows MBIST running");
      if (status[1] === 1'b1)
        break;
    end
    cycles = read_end_cycle - begin_cycle;
    mbist_window = 1'b0;
    if (status[1] !== 1'b1)
      fail_wait("MBIST never reported done");
    if (!running_seen)
      error("MBIST_STATUS never showed MBIST running");
    if (status[0] !== 1'b0)
      error("MBIST_STATUS shows done and running together");
    wait_drop(100);

    // datapath cleared: no entry open or held
    read_expect(STATUS, 32'h1_3F3F, 32'h0, "STATUS after MBIST");
    paused = 1'b0;
    release_paused = 1'b0;
    wait_releases(200);
  endtask

  // One line per macro, with the bit that was read and the bit expected
  task automatic check_result(string run, logic [31:0] status, bit [31:0] banks_expected,
                              bit [3:0] queues_expected);
    logic [31:0] banks;
    logic [31:0] queues;
    axi_read(MBIST_FAIL_BANKS, banks);
    axi_read(MBIST_FAIL_QUEUES, queues);
    for (int s = 0; s < BLOCKS; s++)
      for (int b = 0; b < BANKS; b++)
        report(run, $sformatf("slice%0d.bank%0d", s, b), banks[BANKS * s + b], banks_expected[BANKS * s + b]);
    for (int q = 0; q < BLOCKS; q++)
      report(run, $sformatf("top.keyq%0d", q), queues[q], queues_expected[q]);
    if (queues[31:BLOCKS] !== '0)
      error($sformatf("%s: MBIST_FAIL_QUEUES %h has bits above the four queues", run, queues));
    if (status[2] !== (banks_expected != 0 || queues_expected != 0))
      error($sformatf("%s: MBIST_STATUS %h, any-failed bit wrong", run, status));
  endtask

  function automatic void report(string run, string macro, logic failed, bit expected);
    string measured = failed === 1'b1 ? "FAIL" : failed === 1'b0 ? "pass" : "unknown";
    $display("MBIST result %s %s %s expected %s", run, macro, measured, expected ? "FAIL" : "pass");
    if (failed !== expected)
      error($sformatf("%s: %s reads %s, expected %s", run, macro, measured, expected ? "FAIL" : "pass"));
  endfunction

  task automatic fault_run(string run, int planted, bit [31:0] banks_expected, bit [3:0] queues_expected);
    int cycles;
    logic [31:0] status;
    run_mbist(cycles, status);
    note($sformatf("%s: MBIST took %0d cycles", run, cycles));
    if (rpk_fault_pkg::hits != planted)
      error($sformatf("%s: %0d faults were planted in %0d macro models", run, planted, rpk_fault_pkg::hits));
    check_result(run, status, banks_expected, queues_expected);
    rpk_fault_pkg::clear();
  endtask

  // Traffic
  //
  // Warps pile up in every stage, with egress held and a completion waiting
  // on ws_done, when START is written. After MBIST none of them may appear,
  // and new warps must come out whole.
  task automatic traffic_before();
    for (int b = 0; b < BLOCKS; b++)
      for (int i = 0; i < 6; i++)
        send(b, i % 2 == 0 ? 0 : 5);
    wait_cycles(120);
    done_hold = 1'b1;
    wait_cycles(60);
    egress_hold = 1'b1;
    wait_cycles(100);
  endtask

  task automatic stop_sources(int limit);
    int waited = 0;
    bit sending = 1'b1;
    paused = 1'b1;
    while (sending && waited < limit) begin
      sending = 1'b0;
      for (int b = 0; b < BLOCKS; b++)
        sending |= current[b] != null && beat[b] > 0;
      if (sending) begin
        wait_cycles(1);
        waited++;
      end
    end
    if (sending)
      error($sformatf("sources still in mid-warp after %0d cycles", limit));
  endtask

  task automatic drain(int limit);
    int waited = 0;
    while ((sources_busy() || outstanding() > 0 || entries_open()) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (sources_busy() || outstanding() > 0 || entries_open())
      error($sformatf("traffic did not drain within %0d cycles: %0d records outstanding", limit, outstanding()));
    wait_releases(200);
  endtask

  function automatic bit entries_open();
    for (int e = 0; e < ENTRIES; e++)
      if (held[e] && entry_warp[e] >= 0)
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic traffic_after(int warps_per_block);
    int first_id = warps.size();
    int records_before = records_out;
    int correct_before = records_correct;
    int dones_before = dones;
    int expected = 0;
    for (int b = 0; b < BLOCKS; b++)
      for (int i = 0; i < warps_per_block; i++)
        send(b, i % 3 == 1 ? 7 : 0);
    for (int i = first_id; i < warps.size(); i++)
      expected += 4 * warps[i].active_lanes();
    drain(8000);
    foreach (warps[i])
      if (i >= first_id && warps[i].records_left != 0)
        error($sformatf("warp %0d of pb%0d: %0d records never left", i, warps[i].block, warps[i].records_left));
    $display("MBIST traffic: %0d warps, %0d records out, %0d of them correct, of %0d expected, %0d completions",
             warps.size() - first_id, records_out - records_before, records_correct - correct_before, expected,
             dones - dones_before);
    if (records_out - records_before != expected || records_correct - correct_before != expected)
      error($sformatf("%0d records left the block after MBIST, %0d of them correct, %0d expected",
                      records_out - records_before, records_correct - correct_before, expected));
    if (dones - dones_before != warps.size() - first_id)
      error($sformatf("%0d completions after MBIST, %0d expected", dones - dones_before, warps.size() - first_id));
  endtask

  // Runs
  initial begin
    int cycles;
    logic [31:0] status;
    string stop_after;
    void'($value$plusargs("stop_after=%s", stop_after));

    reset_both();

    // one fault in each slice, at the corners of the address and bit ranges
    rpk_fault_pkg::plant("u_slice0.g_bank[2].u_bank.u_ram.u_macro", 90, 40, 1'b0);
    rpk_fault_pkg::plant("u_slice1.g_bank[7].u_bank.u_ram.u_macro", 127, 63, 1'b1);
    rpk_fault_pkg::plant("u_slice2.g_bank[5].u_bank.u_ram.u_macro", 37, 11, 1'b1);
    rpk_fault_pkg::plant("u_slice3.g_bank[0].u_bank.u_ram.u_macro", 0, 0, 1'b0);
    fault_run("slices", 4, 32'h1 << 2 | 32'h1 << 15 | 32'h1 << 21 | 32'h1 << 24, 4'h0);
    if (stop_after == "slices")
      finish_run();

    // three key queues and one more bank
    rpk_fault_pkg::plant("g_keyq[0].u_keyq.u_ram.u_macro", 255, 127, 1'b1);
    rpk_fault_pkg::plant("g_keyq[1].u_keyq.u_ram.u_macro", 6, 77, 1'b0);
    rpk_fault_pkg::plant("g_keyq[3].u_keyq.u_ram.u_macro", 0, 0, 1'b1);
    rpk_fault_pkg::plant("u_slice1.g_bank[3].u_bank.u_ram.u_macro", 64, 32, 1'b0);
    fault_run("queues", 4, 32'h1 << 11, 4'b1011);

    // no fault, started in mid-traffic
    traffic_before();
    stop_sources(100);
    if (ws_done_valid !== 1'b1)
      error("no completion waiting on ws_done when MBIST starts");
    note($sformatf("MBIST starts with %0d warps inside, %0d records out and %0d completions taken",
                   warps_inside(), records_out, dones));
    run_mbist(cycles, status);
    $display("FIGURE routed_mbist_cycles %0d", cycles);
    if (cycles >= MBIST_LIMIT)
      error($sformatf("MBIST took %0d cycles, %0d or more", cycles, MBIST_LIMIT));
    if (rpk_fault_pkg::hits != 0)
      error($sformatf("%0d macro models hold a fault in the clean run", rpk_fault_pkg::hits));
    check_result("clean", status, 32'h0, 4'h0);

    traffic_after(8);
    read_expect(COMPLETED, '1, dones_since_reset, "COMPLETED");
    finish_run();
  end

endmodule
