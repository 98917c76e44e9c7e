// Hardened slice: ingress, eight banks with their collars, scheduler, stage-1 crossbar, egress and MBIST
module rpk_slice #(
  parameter int BANKS = 8
) (
  // clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // ingress from the processing block
  input  logic         in_valid,
  output logic         in_ready,
  input  logic         in_first,
  input  logic [511:0] in_data,
  input  logic [127:0] in_key,
  input  logic [7:0]   in_mask,

  // egress to the processing block
  output logic         out_valid,
  input  logic         out_ready,
  output logic [511:0] out_data,
  output logic [7:0]   out_lane_valid,
  output logic [23:0]  out_slot,
  output logic [15:0]  out_group,
  output logic [15:0]  out_record,

  // key beats to the top
  output logic         key_valid,
  output logic [127:0] key_keys,
  output logic [7:0]   key_mask,
  output logic [2:0]   key_slot,
  output logic [1:0]   key_group,

  // lane assignments from the directory
  input  logic         asg_valid,
  input  logic [2:0]   asg_slot,
  input  logic [1:0]   asg_group,
  input  logic [7:0]   asg_mask,
  input  logic [79:0]  asg_dest,

  // send permission from the top
  input  logic         perm_valid,
  input  logic [1:0]   perm_dest,

  // stage-2 output and input
  output logic         s2o_sent,
  output logic [1:0]   s2o_dest,
  output logic [575:0] s2o_data,
  input  logic         s2i_valid,
  input  logic [575:0] s2i_data,

  // beats taken at egress (credit return)
  output logic         tk_valid,
  output logic [7:0]   tk_lane_valid,
  output logic [23:0]  tk_slot,

  // MBIST
  input  logic         bist_run,
  output logic         bist_done,
  output logic [7:0]   bist_fail
);

  import rpk_pkg::*;

  logic                               reset;
  logic                               clear;
  logic                               bist_request;

  logic [WARP_SLOTS-1:0]              slot_arrived;
  logic [WARP_SLOTS-1:0][WARP_SLOTS-1:0] slot_older;
  logic [WARP_SLOTS-1:0]              slot_busy;
  logic                               write_enable;
  logic [6:0]                         write_address;
  logic [BANKS-1:0][RECORD_BITS-1:0]  write_data;
  logic [BANKS-1:0]                   read_enable;
  logic [BANKS-1:0][6:0]              read_address;
  logic [BANKS-1:0][RECORD_BITS-1:0]  read_data;

  logic                               stage_sent;
  logic [1:0]                         stage_dest;
  logic [BANKS-1:0][LANES-1:0]        stage_select;
  logic [BANKS-1:0][6:0]              stage_meta;

  logic                               bist_active;
  logic                               bist_start;
  logic                               bist_read;
  logic                               bist_write;
  logic [6:0]                         bist_address;
  logic                               bist_write_pattern;
  logic                               bist_compare;
  logic                               bist_expect_pattern;
  logic                               unused_test_inputs;

  // Reset and MBIST requests are taken into registers once and fanned out from there. The
  // datapath clear also holds during MBIST, so it restarts as after a reset.
  always_ff @(posedge clk) begin
    reset <= ~rst_n;
    clear <= ~rst_n | bist_run;
    bist_request <= rst_n & bist_run;
  end

  // scan is stitched in the layout
  assign scan_out = '0;
  assign unused_test_inputs = ^{test_mode, scan_in};

  // ingress
  slice_ingress u_ingress (
    .clk          (clk),
    .clear        (clear),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_ready     (in_ready),
    .in_first     (in_first),
    .in_data      (in_data),
    .in_key       (in_key),
    .in_mask      (in_mask),
    .key_valid    (key_valid),
    .key_keys     (key_keys),
    .key_mask     (key_mask),
    .key_slot     (key_slot),
    .key_group    (key_group),
    .slot_arrived (slot_arrived),
    .slot_older   (slot_older),
    .slot_busy    (slot_busy),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data)
  );

  // scheduler
  slice_sched u_sched (
    .clk         (clk),
    .reset       (reset),
    .clear       (clear),
    .perm_valid  (perm_valid),
    .perm_dest   (perm_dest),
    .asg_valid   (asg_valid),
    .asg_slot    (asg_slot),
    .asg_group   (asg_group),
    .asg_mask    (asg_mask),
    .asg_dest    (asg_dest),
    .key_valid   (key_valid),
    .key_slot    (key_slot),
    .key_group   (key_group),
    .key_mask    (key_mask),
    .slot_arrived(slot_arrived),
    .slot_older  (slot_older),
    .slot_busy   (slot_busy),
    .read_enable (read_enable),
    .read_address(read_address),
    .stage_sent  (stage_sent),
    .stage_dest  (stage_dest),
    .stage_select(stage_select),
    .stage_meta  (stage_meta)
  );

  // banks
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    slice_bank u_bank (
      .clk                (clk),
      .reset              (reset),
      .read_enable        (read_enable[b]),
      .read_address       (read_address[b]),
      .write_enable       (write_enable),
      .write_address      (write_address),
      .write_data         (write_data[b]),
      .read_data          (read_data[b]),
      .bist_active        (bist_active),
      .bist_start         (bist_start),
      .bist_read          (bist_read),
      .bist_write         (bist_write),
      .bist_address       (bist_address),
      .bist_write_pattern (bist_write_pattern),
      .bist_compare       (bist_compare),
      .bist_expect_pattern(bist_expect_pattern),
      .bist_fail          (bist_fail[b])
    );
  end

  // stage-1 crossbar
  slice_xbar u_xbar (
    .clk      (clk),
    .reset    (reset),
    .bank_data(read_data),
    .select   (stage_select),
    .meta     (stage_meta),
    .sent     (stage_sent),
    .dest     (stage_dest),
    .s2o_sent (s2o_sent),
    .s2o_dest (s2o_dest),
    .s2o_data (s2o_data)
  );

  // egress
  slice_egress u_egress (
    .clk           (clk),
    .clear         (clear),
    .scan_en       (scan_en),
    .s2i_valid     (s2i_valid),
    .s2i_data      (s2i_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .out_data      (out_data),
    .out_lane_valid(out_lane_valid),
    .out_slot      (out_slot),
    .out_group     (out_group),
    .out_record    (out_record),
    .tk_valid      (tk_valid),
    .tk_lane_valid (tk_lane_valid),
    .tk_slot       (tk_slot)
  );

  // MBIST
  slice_bist u_bist (
    .clk                (clk),
    .reset              (reset),
    .bist_run           (bist_request),
    .bist_active        (bist_active),
    .bist_start         (bist_start),
    .bist_read          (bist_read),
    .bist_write         (bist_write),
    .bist_address       (bist_address),
    .bist_write_pattern (bist_write_pattern),
    .bist_compare       (bist_compare),
    .bist_expect_pattern(bist_expect_pattern),
    .bist_done          (bist_done)
  );

endmodule
