// Four-state reset check of the slice netlist
module tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.83333;
  localparam int RESET_CYCLES = 16;
  localparam int JUDGE_FROM = 8;
  localparam int RUN_CYCLES = 300;
  localparam int SHOWN = 20;

  // inputs
  logic         clk;
  logic         rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  logic         in_valid;
  logic         in_first;
  logic [511:0] in_data;
  logic [127:0] in_key;
  logic [7:0]   in_mask;
  logic         out_ready;
  logic         asg_valid;
  logic [2:0]   asg_slot;
  logic [1:0]   asg_group;
  logic [7:0]   asg_mask;
  logic [79:0]  asg_dest;
  logic         perm_valid;
  logic [1:0]   perm_dest;
  logic         s2i_valid;
  logic [575:0] s2i_data;
  logic         bist_run;

  // outputs
  wire  [7:0]   scan_out;
  wire          in_ready;
  wire          out_valid;
  wire  [511:0] out_data;
  wire  [7:0]   out_lane_valid;
  wire  [23:0]  out_slot;
  wire  [15:0]  out_group;
  wire  [15:0]  out_record;
  wire          key_valid;
  wire  [127:0] key_keys;
  wire  [7:0]   key_mask;
  wire  [2:0]   key_slot;
  wire  [1:0]   key_group;
  wire          s2o_sent;
  wire  [1:0]   s2o_dest;
  wire  [575:0] s2o_data;
  wire          tk_valid;
  wire  [7:0]   tk_lane_valid;
  wire  [23:0]  tk_slot;
  wire          bist_done;
  wire  [7:0]   bist_fail;

  rpk_slice dut (.*);

  // The inputs start at X and are set at time 0, so every gate that reads
  // them sees an event and leaves X.
  initial begin
    clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_valid = 1'b0;
    in_first = 1'b0;
    in_data = '0;
    in_key = '0;
    in_mask = '0;
    out_ready = 1'b1;
    asg_valid = 1'b0;
    asg_slot = '0;
    asg_group = '0;
    asg_mask = '0;
    asg_dest = '0;
    perm_valid = 1'b0;
    perm_dest = '0;
    s2i_valid = 1'b0;
    s2i_data = '0;
    bist_run = 1'b0;
  end

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // control outputs
  int cycle = 0;
  int judged = 0;
  int unknown = 0;
  string first_unknown = "";

  function automatic void judge(string name, logic [7:0] value, int width = 1);
    string bits;
    if (!$isunknown(value))
      return;
    unknown++;
    bits = $sformatf("%b", value);
    if (unknown <= SHOWN)
      $display("FOURSTATE unknown %s = %s in cycle %0d", name, bits.substr(8 - width, 7), cycle);
    if (first_unknown.len() == 0)
      first_unknown = name;
  endfunction

  // Outputs are judged between the edges, once the reset has had time to act.
  always @(negedge clk) begin
    cycle++;
    if (cycle == RESET_CYCLES)
      rst_n = 1'b1;
    if (cycle >= JUDGE_FROM) begin
      judged++;
      judge("in_ready", in_ready);
      judge("out_valid", out_valid);
      judge("key_valid", key_valid);
      judge("s2o_sent", s2o_sent);
      judge("tk_valid", tk_valid);
      judge("bist_done", bist_done);
      judge("bist_fail", bist_fail, 8);
    end
    if (cycle == RESET_CYCLES + RUN_CYCLES) begin
      $display("FOURSTATE rpk_slice: %0d cycles judged, %0d unknown samples of 7 control outputs", judged, unknown);
      if (unknown == 0)
        $display("FOURSTATE PASS");
      else
        $error("FOURSTATE FAIL: control outputs unknown after reset, first %s", first_unknown);
      $finish;
    end
  end

endmodule
