// Maconel-RPK top with the four slices, the key queues, the directory, the stage-2 rotation and the registers
module rpk_top #(
  // layout revision, bits 7:0 of ID, set by metal in a metal-only revision
  parameter logic [7:0] LAYOUT_REVISION = `RPK_LAYOUT_REVISION
) (
  // clocks, resets and test
  input  logic         clk,
  input  logic         axi_clk,
  input  logic         test_clk,
  input  logic         rst_n,
  input  logic         axi_rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [39:0]  scan_in,
  output logic [39:0]  scan_out,

  // processing block 0
  input  logic         pb0_in_valid,
  output logic         pb0_in_ready,
  input  logic         pb0_in_first,
  input  logic [511:0] pb0_in_data,
  input  logic [127:0] pb0_in_key,
  input  logic [7:0]   pb0_in_mask,
  output logic         pb0_out_valid,
  input  logic         pb0_out_ready,
  output logic [511:0] pb0_out_data,
  output logic [7:0]   pb0_out_lane_valid,
  output logic [23:0]  pb0_out_slot,
  output logic [15:0]  pb0_out_group,
  output logic [15:0]  pb0_out_record,
  // processing block 1
  input  logic         pb1_in_valid,
  output logic         pb1_in_ready,
  input  logic         pb1_in_first,
  input  logic [511:0] pb1_in_data,
  input  logic [127:0] pb1_in_key,
  input  logic [7:0]   pb1_in_mask,
  output logic         pb1_out_valid,
  input  logic         pb1_out_ready,
  output logic [511:0] pb1_out_data,
  output logic [7:0]   pb1_out_lane_valid,
  output logic [23:0]  pb1_out_slot,
  output logic [15:0]  pb1_out_group,
  output logic [15:0]  pb1_out_record,
  // processing block 2
  input  logic         pb2_in_valid,
  output logic         pb2_in_ready,
  input  logic         pb2_in_first,
  input  logic [511:0] pb2_in_data,
  input  logic [127:0] pb2_in_key,
  input  logic [7:0]   pb2_in_mask,
  output logic         pb2_out_valid,
  input  logic         pb2_out_ready,
  output logic [511:0] pb2_out_data,
  output logic [7:0]   pb2_out_lane_valid,
  output logic [23:0]  pb2_out_slot,
  output logic [15:0]  pb2_out_group,
  output logic [15:0]  pb2_out_record,
  // processing block 3
  input  logic         pb3_in_valid,
  output logic         pb3_in_ready,
  input  logic         pb3_in_first,
  input  logic [511:0] pb3_in_data,
  input  logic [127:0] pb3_in_key,
  input  logic [7:0]   pb3_in_mask,
  output logic         pb3_out_valid,
  input  logic         pb3_out_ready,
  output logic [511:0] pb3_out_data,
  output logic [7:0]   pb3_out_lane_valid,
  output logic [23:0]  pb3_out_slot,
  output logic [15:0]  pb3_out_group,
  output logic [15:0]  pb3_out_record,

  // warp scheduler
  input  logic         ws_rel_valid,
  output logic         ws_rel_ready,
  input  logic [4:0]   ws_rel_entry,
  input  logic         ws_flush_valid,
  output logic         ws_flush_ready,
  output logic         ws_done_valid,
  input  logic         ws_done_ready,
  output logic [4:0]   ws_done_entry,
  output logic [15:0]  ws_done_key,
  output logic [5:0]   ws_done_count,
  output logic         ws_drop_valid,
  input  logic         ws_drop_ready,

  // AXI4-Lite
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic [2:0]   s_axi_awprot,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  input  logic [2:0]   s_axi_arprot,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp
);

  import rpk_pkg::*;

  // clocks and resets
  logic                               core_clk;
  logic                               axi_clock;
  logic                               core_reset_async;
  logic                               core_reset_first;
  logic                               core_reset;
  logic                               slice_rst_n;
  logic                               axi_reset_async;
  logic                               axi_reset_first;
  logic                               axi_reset;
  logic                               core_open;
  logic                               ws_closed;
  logic                               axi_open;
  logic                               clear;
  logic                               clear_xbar;

  // slice ports
  logic [SLICES-1:0]                  in_valid;
  logic [SLICES-1:0]                  in_ready;
  logic [SLICES-1:0]                  in_first;
  logic [SLICES-1:0][BEAT_BITS-1:0]   in_data;
  logic [SLICES-1:0][127:0]           in_key;
  logic [SLICES-1:0][LANES-1:0]       in_mask;
  logic [SLICES-1:0]                  out_valid;
  logic [SLICES-1:0]                  out_ready;
  logic [SLICES-1:0][BEAT_BITS-1:0]   out_data;
  logic [SLICES-1:0][LANES-1:0]       out_lane_valid;
  logic [SLICES-1:0][23:0]            out_slot;
  logic [SLICES-1:0][15:0]            out_group;
  logic [SLICES-1:0][15:0]            out_record;
  logic [SLICES-1:0]                  key_valid;
  logic [SLICES-1:0][127:0]           key_keys;
  logic [SLICES-1:0][LANES-1:0]       key_mask;
  logic [SLICES-1:0][2:0]             key_slot;
  logic [SLICES-1:0][1:0]             key_group;
  logic [SLICES-1:0]                  asg_valid;
  logic [SLICES-1:0][2:0]             asg_slot;
  logic [SLICES-1:0][1:0]             asg_group;
  logic [SLICES-1:0][LANES-1:0]       asg_mask;
  logic [SLICES-1:0][79:0]            asg_dest;
  logic [SLICES-1:0]                  perm_valid;
  logic [SLICES-1:0][1:0]             perm_dest;
  logic [SLICES-1:0]                  s2o_sent;
  logic [SLICES-1:0][1:0]             s2o_dest;
  logic [SLICES-1:0][S2_BITS-1:0]     s2o_data;
  logic [SLICES-1:0]                  s2i_valid;
  logic [SLICES-1:0][S2_BITS-1:0]     s2i_data;
  logic [SLICES-1:0]                  tk_valid;
  logic [SLICES-1:0][LANES-1:0]       tk_lane_valid;
  logic [SLICES-1:0][23:0]            tk_slot;
  logic [SLICES-1:0]                  bist_done;
  logic [SLICES-1:0][7:0]             bist_fail;
  logic                               bist_run;

  // key queues
  logic [SLICES-1:0][5:0]             queue_count;
  logic [SLICES-1:0]                  read_request;
  logic [SLICES-1:0]                  read_valid;
  logic [SLICES-1:0][127:0]           read_keys;
  logic [SLICES-1:0][LANES-1:0]       read_mask;
  logic [SLICES-1:0][2:0]             read_slot;
  logic [SLICES-1:0][1:0]             read_group;
  logic [SLICES-1:0]                  queue_fail;
  logic                               queue_active;
  logic                               queue_enable;
  logic                               queue_write;
  logic [7:0]                         queue_address;
  logic                               queue_pattern;
  logic                               queue_compare;
  logic                               queue_expect;

  // directory and warp scheduler
  logic                               release_valid;
  logic [4:0]                         release_entry;
  logic                               ws_flush;
  logic                               flush;
  logic                               done_valid;
  logic [4:0]                         done_entry;
  logic [ENTRIES-1:0]                 closed;
  logic [ENTRIES-1:0][5:0]            lanes;
  logic [ENTRIES-1:0][KEY_BITS-1:0]   keys;
  logic [5:0]                         open_count;
  logic [5:0]                         held_count;
  logic [31:0]                        completed;
  logic [7:0]                         layout_revision;
  logic [15:0]                        idle_limit;
  logic                               ws_rel_ready_reg;
  logic                               ws_flush_ready_reg;
  logic                               ws_done_valid_reg;
  logic                               ws_drop_valid_reg;

  // registers and MBIST
  logic                               flush_pulse;
  logic                               start_pulse;
  logic                               busy;
  logic                               clear_start;
  logic                               clear_end;
  logic                               mbist_running;
  logic                               mbist_done;
  logic                               mbist_failed;
  logic [31:0]                        mbist_fail_banks;
  logic [SLICES-1:0]                  mbist_fail_queues;
  logic                               s_axi_awready_reg;
  logic                               s_axi_wready_reg;
  logic                               s_axi_bvalid_reg;
  logic                               s_axi_arready_reg;
  logic                               s_axi_rvalid_reg;
  logic                               unused_prot;
  logic                               unused_scan;

  // ------------------------------------------------------------------
  // clocks

  rpk_clock_mux u_core_clock_mux (
    .func_clk  (clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (core_clk)
  );

  rpk_clock_mux u_axi_clock_mux (
    .func_clk  (axi_clk),
    .test_clk  (test_clk),
    .test_mode (test_mode),
    .clk_out   (axi_clock)
  );

  // ------------------------------------------------------------------
  // resets

  // Two plain flops follow each synchronizer so that the assertion too reaches the registers on
  // a clock edge. The asynchronous output only closes the ports of its domain.
  rpk_sync u_core_sync (
    .clk   (core_clk),
    .rst_n (rst_n),
    .reset (core_reset_async)
  );

  rpk_sync u_axi_sync (
    .clk   (axi_clock),
    .rst_n (axi_rst_n),
    .reset (axi_reset_async)
  );

  // The slices take the second plain stage from a flop of their own, in their polarity.
  always_ff @(posedge core_clk) begin
    core_reset_first <= core_reset_async;
    core_reset <= core_reset_first;
    slice_rst_n <= ~core_reset_first;
  end

  always_ff @(posedge axi_clock) begin
    axi_reset_first <= axi_reset_async;
    axi_reset <= axi_reset_first;
  end

  assign core_open = ~core_reset_async;
  assign axi_open = ~axi_reset_async;

  // MBIST clears the top datapath at its start and end. The credits and the permissions in
  // flight are cleared at its end only, once the slices have dropped what they hold.
  assign clear = core_reset | clear_start | clear_end;
  assign clear_xbar = core_reset | clear_end;

  // ------------------------------------------------------------------
  // processing block ports, straight to the slices

  assign in_valid = {pb3_in_valid, pb2_in_valid, pb1_in_valid, pb0_in_valid};
  assign in_first = {pb3_in_first, pb2_in_first, pb1_in_first, pb0_in_first};
  assign in_data = {pb3_in_data, pb2_in_data, pb1_in_data, pb0_in_data};
  assign in_key = {pb3_in_key, pb2_in_key, pb1_in_key, pb0_in_key};
  assign in_mask = {pb3_in_mask, pb2_in_mask, pb1_in_mask, pb0_in_mask};
  assign out_ready = {pb3_out_ready, pb2_out_ready, pb1_out_ready, pb0_out_ready};

  assign pb0_in_ready = in_ready[0] & core_open;
  assign pb1_in_ready = in_ready[1] & core_open;
  assign pb2_in_ready = in_ready[2] & core_open;
  assign pb3_in_ready = in_ready[3] & core_open;

  assign pb0_out_valid = out_valid[0] & core_open;
  assign pb1_out_valid = out_valid[1] & core_open;
  assign pb2_out_valid = out_valid[2] & core_open;
  assign pb3_out_valid = out_valid[3] & core_open;

  assign pb0_out_data = out_data[0];
  assign pb1_out_data = out_data[1];
  assign pb2_out_data = out_data[2];
  assign pb3_out_data = out_data[3];
  assign pb0_out_lane_valid = out_lane_valid[0];
  assign pb1_out_lane_valid = out_lane_valid[1];
  assign pb2_out_lane_valid = out_lane_valid[2];
  assign pb3_out_lane_valid = out_lane_valid[3];
  assign pb0_out_slot = out_slot[0];
  assign pb1_out_slot = out_slot[1];
  assign pb2_out_slot = out_slot[2];
  assign pb3_out_slot = out_slot[3];
  assign pb0_out_group = out_group[0];
  assign pb1_out_group = out_group[1];
  assign pb2_out_group = out_group[2];
  assign pb3_out_group = out_group[3];
  assign pb0_out_record = out_record[0];
  assign pb1_out_record = out_record[1];
  assign pb2_out_record = out_record[2];
  assign pb3_out_record = out_record[3];

  // ------------------------------------------------------------------
  // slices

  rpk_slice u_slice0 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0+:8]),
    .scan_out       (scan_out[0+:8]),
    .in_valid       (in_valid[0]),
    .in_ready       (in_ready[0]),
    .in_first       (in_first[0]),
    .in_data        (in_data[0]),
    .in_key         (in_key[0]),
    .in_mask        (in_mask[0]),
    .out_valid      (out_valid[0]),
    .out_ready      (out_ready[0]),
    .out_data       (out_data[0]),
    .out_lane_valid (out_lane_valid[0]),
    .out_slot       (out_slot[0]),
    .out_group      (out_group[0]),
    .out_record     (out_record[0]),
    .key_valid      (key_valid[0]),
    .key_keys       (key_keys[0]),
    .key_mask       (key_mask[0]),
    .key_slot       (key_slot[0]),
    .key_group      (key_group[0]),
    .asg_valid      (asg_valid[0]),
    .asg_slot       (asg_slot[0]),
    .asg_group      (asg_group[0]),
    .asg_mask       (asg_mask[0]),
    .asg_dest       (asg_dest[0]),
    .perm_valid     (perm_valid[0]),
    .perm_dest      (perm_dest[0]),
    .s2o_sent       (s2o_sent[0]),
    .s2o_dest       (s2o_dest[0]),
    .s2o_data       (s2o_data[0]),
    .s2i_valid      (s2i_valid[0]),
    .s2i_data       (s2i_data[0]),
    .tk_valid       (tk_valid[0]),
    .tk_lane_valid  (tk_lane_valid[0]),
    .tk_slot        (tk_slot[0]),
    .bist_run       (bist_run),
    .bist_done      (bist_done[0]),
    .bist_fail      (bist_fail[0])
  );

  rpk_slice u_slice1 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[8+:8]),
    .scan_out       (scan_out[8+:8]),
    .in_valid       (in_valid[1]),
    .in_ready       (in_ready[1]),
    .in_first       (in_first[1]),
    .in_data        (in_data[1]),
    .in_key         (in_key[1]),
    .in_mask        (in_mask[1]),
    .out_valid      (out_valid[1]),
    .out_ready      (out_ready[1]),
    .out_data       (out_data[1]),
    .out_lane_valid (out_lane_valid[1]),
    .out_slot       (out_slot[1]),
    .out_group      (out_group[1]),
    .out_record     (out_record[1]),
    .key_valid      (key_valid[1]),
    .key_keys       (key_keys[1]),
    .key_mask       (key_mask[1]),
    .key_slot       (key_slot[1]),
    .key_group      (key_group[1]),
    .asg_valid      (asg_valid[1]),
    .asg_slot       (asg_slot[1]),
    .asg_group      (asg_group[1]),
    .asg_mask       (asg_mask[1]),
    .asg_dest       (asg_dest[1]),
    .perm_valid     (perm_valid[1]),
    .perm_dest      (perm_dest[1]),
    .s2o_sent       (s2o_sent[1]),
    .s2o_dest       (s2o_dest[1]),
    .s2o_data       (s2o_data[1]),
    .s2i_valid      (s2i_valid[1]),
    .s2i_data       (s2i_data[1]),
    .tk_valid       (tk_valid[1]),
    .tk_lane_valid  (tk_lane_valid[1]),
    .tk_slot        (tk_slot[1]),
    .bist_run       (bist_run),
    .bist_done      (bist_done[1]),
    .bist_fail      (bist_fail[1])
  );

  rpk_slice u_slice2 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[16+:8]),
    .scan_out       (scan_out[16+:8]),
    .in_valid       (in_valid[2]),
    .in_ready       (in_ready[2]),
    .in_first       (in_first[2]),
    .in_data        (in_data[2]),
    .in_key         (in_key[2]),
    .in_mask        (in_mask[2]),
    .out_valid      (out_valid[2]),
    .out_ready      (out_ready[2]),
    .out_data       (out_data[2]),
    .out_lane_valid (out_lane_valid[2]),
    .out_slot       (out_slot[2]),
    .out_group      (out_group[2]),
    .out_record     (out_record[2]),
    .key_valid      (key_valid[2]),
    .key_keys       (key_keys[2]),
    .key_mask       (key_mask[2]),
    .key_slot       (key_slot[2]),
    .key_group      (key_group[2]),
    .asg_valid      (asg_valid[2]),
    .asg_slot       (asg_slot[2]),
    .asg_group      (asg_group[2]),
    .asg_mask       (asg_mask[2]),
    .asg_dest       (asg_dest[2]),
    .perm_valid     (perm_valid[2]),
    .perm_dest      (perm_dest[2]),
    .s2o_sent       (s2o_sent[2]),
    .s2o_dest       (s2o_dest[2]),
    .s2o_data       (s2o_data[2]),
    .s2i_valid      (s2i_valid[2]),
    .s2i_data       (s2i_data[2]),
    .tk_valid       (tk_valid[2]),
    .tk_lane_valid  (tk_lane_valid[2]),
    .tk_slot        (tk_slot[2]),
    .bist_run       (bist_run),
    .bist_done      (bist_done[2]),
    .bist_fail      (bist_fail[2])
  );

  rpk_slice u_slice3 (
    .clk            (core_clk),
    .rst_n          (slice_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[24+:8]),
    .scan_out       (scan_out[24+:8]),
    .in_valid       (in_valid[3]),
    .in_ready       (in_ready[3]),
    .in_first       (in_first[3]),
    .in_data        (in_data[3]),
    .in_key         (in_key[3]),
    .in_mask        (in_mask[3]),
    .out_valid      (out_valid[3]),
    .out_ready      (out_ready[3]),
    .out_data       (out_data[3]),
    .out_lane_valid (out_lane_valid[3]),
    .out_slot       (out_slot[3]),
    .out_group      (out_group[3]),
    .out_record     (out_record[3]),
    .key_valid      (key_valid[3]),
    .key_keys       (key_keys[3]),
    .key_mask       (key_mask[3]),
    .key_slot       (key_slot[3]),
    .key_group      (key_group[3]),
    .asg_valid      (asg_valid[3]),
    .asg_slot       (asg_slot[3]),
    .asg_group      (asg_group[3]),
    .asg_mask       (asg_mask[3]),
    .asg_dest       (asg_dest[3]),
    .perm_valid     (perm_valid[3]),
    .perm_dest      (perm_dest[3]),
    .s2o_sent       (s2o_sent[3]),
    .s2o_dest       (s2o_dest[3]),
    .s2o_data       (s2o_data[3]),
    .s2i_valid      (s2i_valid[3]),
    .s2i_data       (s2i_data[3]),
    .tk_valid       (tk_valid[3]),
    .tk_lane_valid  (tk_lane_valid[3]),
    .tk_slot        (tk_slot[3]),
    .bist_run       (bist_run),
    .bist_done      (bist_done[3]),
    .bist_fail      (bist_fail[3])
  );

  // the top's own chains are stitched in the layout
  assign scan_out[39:32] = '0;
  assign unused_scan = ^scan_in[39:32];

  // ------------------------------------------------------------------
  // key queues

  for (genvar q = 0; q < SLICES; q++) begin : g_keyq
    top_keyq u_keyq (
      .clk           (core_clk),
      .clear         (clear),
      .key_valid     (key_valid[q]),
      .key_keys      (key_keys[q]),
      .key_mask      (key_mask[q]),
      .key_slot      (key_slot[q]),
      .key_group     (key_group[q]),
      .count         (queue_count[q]),
      .read_request  (read_request[q]),
      .read_valid    (read_valid[q]),
      .read_keys     (read_keys[q]),
      .read_mask     (read_mask[q]),
      .read_slot     (read_slot[q]),
      .read_group    (read_group[q]),
      .bist_active   (queue_active),
      .bist_enable   (queue_enable),
      .bist_write    (queue_write),
      .bist_address  (queue_address),
      .bist_pattern  (queue_pattern),
      .bist_compare  (queue_compare),
      .bist_expect   (queue_expect),
      .bist_fail     (queue_fail[q])
    );
  end

  // ------------------------------------------------------------------
  // directory

  assign flush = ws_flush | flush_pulse;

  top_dir u_dir (
    .clk           (core_clk),
    .clear         (clear),
    .hold          (busy),
    .idle_limit    (idle_limit),
    .queue_count   (queue_count),
    .read_request  (read_request),
    .read_valid    (read_valid),
    .read_keys     (read_keys),
    .read_mask     (read_mask),
    .read_slot     (read_slot),
    .read_group    (read_group),
    .asg_valid     (asg_valid),
    .asg_slot      (asg_slot),
    .asg_group     (asg_group),
    .asg_mask      (asg_mask),
    .asg_dest      (asg_dest),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .flush         (flush),
    .done_valid    (done_valid),
    .done_entry    (done_entry),
    .closed        (closed),
    .lanes         (lanes),
    .keys          (keys),
    .open_count    (open_count),
    .held_count    (held_count)
  );

  // ------------------------------------------------------------------
  // warp scheduler

  top_ws u_ws (
    .clk            (core_clk),
    .reset          (core_reset),
    .clear          (clear),
    .hold           (busy),
    .ws_rel_valid   (ws_rel_valid),
    .ws_rel_ready   (ws_rel_ready_reg),
    .ws_rel_entry   (ws_rel_entry),
    .ws_flush_valid (ws_flush_valid),
    .ws_flush_ready (ws_flush_ready_reg),
    .ws_done_valid  (ws_done_valid_reg),
    .ws_done_ready  (ws_done_ready),
    .ws_done_entry  (ws_done_entry),
    .ws_done_key    (ws_done_key),
    .ws_done_count  (ws_done_count),
    .ws_drop_valid  (ws_drop_valid_reg),
    .ws_drop_ready  (ws_drop_ready),
    .release_valid  (release_valid),
    .release_entry  (release_entry),
    .flush          (ws_flush),
    .done_valid     (done_valid),
    .done_entry     (done_entry),
    .closed         (closed),
    .lanes          (lanes),
    .keys           (keys),
    .tk_valid       (tk_valid),
    .tk_lane_valid  (tk_lane_valid),
    .tk_slot        (tk_slot),
    .completed      (completed)
  );

  // The synchronizer by the bar's centre is too far from the east pins to gate these outputs
  // within the cycle, so the port has a stage of its own beside them. The pin clears it at
  // once, and it opens one edge after the synchronizer, while the registers behind the port
  // are still in reset. The kit flop stores the inverse of D, so QN is the closed state.
  DFFASRHQNx1_ASAP7_75t_R u_ws_gate (
    .CLK    (core_clk),
    .D      (core_open),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (ws_closed)
  );

  assign ws_rel_ready = ws_rel_ready_reg & ~ws_closed;
  assign ws_flush_ready = ws_flush_ready_reg & ~ws_closed;
  assign ws_done_valid = ws_done_valid_reg & ~ws_closed;
  assign ws_drop_valid = ws_drop_valid_reg & ~ws_closed;

  // ------------------------------------------------------------------
  // stage-2 rotation

  top_xbar u_xbar (
    .clk        (core_clk),
    .clear      (clear_xbar),
    .hold       (busy),
    .tk_valid   (tk_valid),
    .perm_valid (perm_valid),
    .perm_dest  (perm_dest),
    .s2o_sent   (s2o_sent),
    .s2o_dest   (s2o_dest),
    .s2o_data   (s2o_data),
    .s2i_valid  (s2i_valid),
    .s2i_data   (s2i_data)
  );

  // ------------------------------------------------------------------
  // AXI4-Lite registers

  // Bits 7:0 of ID, from tie cells that a metal-only revision can rewire
  rpk_revision #(
    .REVISION (LAYOUT_REVISION)
  ) u_revision (
    .revision (layout_revision)
  );

  top_axil u_axil (
    .axi_clk           (axi_clock),
    .axi_reset         (axi_reset),
    .s_axi_awvalid     (s_axi_awvalid),
    .s_axi_awready     (s_axi_awready_reg),
    .s_axi_awaddr      (s_axi_awaddr),
    .s_axi_wvalid      (s_axi_wvalid),
    .s_axi_wready      (s_axi_wready_reg),
    .s_axi_wdata       (s_axi_wdata),
    .s_axi_wstrb       (s_axi_wstrb),
    .s_axi_bvalid      (s_axi_bvalid_reg),
    .s_axi_bready      (s_axi_bready),
    .s_axi_bresp       (s_axi_bresp),
    .s_axi_arvalid     (s_axi_arvalid),
    .s_axi_arready     (s_axi_arready_reg),
    .s_axi_araddr      (s_axi_araddr),
    .s_axi_rvalid      (s_axi_rvalid_reg),
    .s_axi_rready      (s_axi_rready),
    .s_axi_rdata       (s_axi_rdata),
    .s_axi_rresp       (s_axi_rresp),
    .clk               (core_clk),
    .core_reset        (core_reset),
    .open_count        (open_count),
    .held_count        (held_count),
    .mbist_running     (mbist_running),
    .mbist_done        (mbist_done),
    .mbist_failed      (mbist_failed),
    .mbist_fail_banks  (mbist_fail_banks),
    .mbist_fail_queues (mbist_fail_queues),
    .completed         (completed),
    .layout_revision   (layout_revision),
    .idle_limit        (idle_limit),
    .flush_pulse       (flush_pulse),
    .start_pulse       (start_pulse)
  );

  assign s_axi_awready = s_axi_awready_reg & axi_open;
  assign s_axi_wready = s_axi_wready_reg & axi_open;
  assign s_axi_bvalid = s_axi_bvalid_reg & axi_open;
  assign s_axi_arready = s_axi_arready_reg & axi_open;
  assign s_axi_rvalid = s_axi_rvalid_reg & axi_open;

  // protection types are not used
  assign unused_prot = ^{s_axi_awprot, s_axi_arprot};

  // ------------------------------------------------------------------
  // MBIST

  top_bist u_bist (
    .clk           (core_clk),
    .reset         (core_reset),
    .start         (start_pulse),
    .busy          (busy),
    .clear_start   (clear_start),
    .clear_end     (clear_end),
    .bist_run      (bist_run),
    .slice_done    (bist_done),
    .slice_fail    (bist_fail),
    .queue_active  (queue_active),
    .queue_enable  (queue_enable),
    .queue_write   (queue_write),
    .queue_address (queue_address),
    .queue_pattern (queue_pattern),
    .queue_compare (queue_compare),
    .queue_expect  (queue_expect),
    .queue_fail    (queue_fail),
    .running       (mbist_running),
    .done          (mbist_done),
    .failed        (mbist_failed),
    .fail_banks    (mbist_fail_banks),
    .fail_queues   (mbist_fail_queues)
  );

endmodule
