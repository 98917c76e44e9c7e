// Four-state reset check of the top netlist with its four slice netlists
module tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam real PERIOD_NS = 0.83333;
  localparam int RESET_CYCLES = 16;
  localparam int JUDGE_FROM = 8;
  localparam int RUN_CYCLES = 300;
  localparam int SHOWN = 20;

  // clocks, resets and test
  logic        clk;
  logic        axi_clk;
  logic        test_clk;
  logic        rst_n;
  logic        axi_rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [39:0] scan_in;
  wire  [39:0] scan_out;

  // processing blocks
  logic         pb0_in_valid, pb1_in_valid, pb2_in_valid, pb3_in_valid;
  logic         pb0_in_first, pb1_in_first, pb2_in_first, pb3_in_first;
  logic [511:0] pb0_in_data, pb1_in_data, pb2_in_data, pb3_in_data;
  logic [127:0] pb0_in_key, pb1_in_key, pb2_in_key, pb3_in_key;
  logic [7:0]   pb0_in_mask, pb1_in_mask, pb2_in_mask, pb3_in_mask;
  logic         pb0_out_ready, pb1_out_ready, pb2_out_ready, pb3_out_ready;
  wire          pb0_in_ready, pb1_in_ready, pb2_in_ready, pb3_in_ready;
  wire          pb0_out_valid, pb1_out_valid, pb2_out_valid, pb3_out_valid;
  wire  [511:0] pb0_out_data, pb1_out_data, pb2_out_data, pb3_out_data;
  wire  [7:0]   pb0_out_lane_valid, pb1_out_lane_valid, pb2_out_lane_valid, pb3_out_lane_valid;
  wire  [23:0]  pb0_out_slot, pb1_out_slot, pb2_out_slot, pb3_out_slot;
  wire  [15:0]  pb0_out_group, pb1_out_group, pb2_out_group, pb3_out_group;
  wire  [15:0]  pb0_out_record, pb1_out_record, pb2_out_record, pb3_out_record;

  // warp scheduler
  logic        ws_rel_valid;
  logic [4:0]  ws_rel_entry;
  logic        ws_flush_valid;
  logic        ws_done_ready;
  logic        ws_drop_ready;
  wire         ws_rel_ready;
  wire         ws_flush_ready;
  wire         ws_done_valid;
  wire  [4:0]  ws_done_entry;
  wire  [15:0] ws_done_key;
  wire  [5:0]  ws_done_count;
  wire         ws_drop_valid;

  // AXI4-Lite
  logic        s_axi_awvalid;
  logic [11:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bready;
  logic        s_axi_arvalid;
  logic [11:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rready;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;

  rpk_top dut (.*);

  // The inputs start at X and are set at time 0, so every gate that reads
  // them sees an event and leaves X.
  initial begin
    clk = 1'b0;
    axi_clk = 1'b0;
    test_clk = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    {pb0_in_valid, pb1_in_valid, pb2_in_valid, pb3_in_valid} = '0;
    {pb0_in_first, pb1_in_first, pb2_in_first, pb3_in_first} = '0;
    {pb0_in_data, pb1_in_data, pb2_in_data, pb3_in_data} = '0;
    {pb0_in_key, pb1_in_key, pb2_in_key, pb3_in_key} = '0;
    {pb0_in_mask, pb1_in_mask, pb2_in_mask, pb3_in_mask} = '0;
    {pb0_out_ready, pb1_out_ready, pb2_out_ready, pb3_out_ready} = '1;
    ws_rel_valid = 1'b0;
    ws_rel_entry = '0;
    ws_flush_valid = 1'b0;
    ws_done_ready = 1'b1;
    ws_drop_ready = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
  end

  // axi_clk rises with every second rise of clk
  always #(PERIOD_NS / 2.0) begin
    clk = ~clk;
    if (clk)
      axi_clk = ~axi_clk;
  end

  always #5.0 test_clk = ~test_clk;

  // control outputs
  int cycle = 0;
  int judged = 0;
  int unknown = 0;
  string first_unknown = "";

  function automatic void judge(string name, logic value);
    if (!$isunknown(value))
      return;
    unknown++;
    if (unknown <= SHOWN)
      $display("FOURSTATE unknown %s = %b in cycle %0d", name, value, cycle);
    if (first_unknown.len() == 0)
      first_unknown = name;
  endfunction

  // Outputs are judged between the edges, once the resets have had time to act.
  always @(negedge clk) begin
    cycle++;
    if (cycle == RESET_CYCLES) begin
      rst_n = 1'b1;
      axi_rst_n = 1'b1;
    end
    if (cycle >= JUDGE_FROM) begin
      judged++;
      judge("pb0_in_ready", pb0_in_ready);
      judge("pb1_in_ready", pb1_in_ready);
      judge("pb2_in_ready", pb2_in_ready);
      judge("pb3_in_ready", pb3_in_ready);
      judge("pb0_out_valid", pb0_out_valid);
      judge("pb1_out_valid", pb1_out_valid);
      judge("pb2_out_valid", pb2_out_valid);
      judge("pb3_out_valid", pb3_out_valid);
      judge("ws_rel_ready", ws_rel_ready);
      judge("ws_flush_ready", ws_flush_ready);
      judge("ws_done_valid", ws_done_valid);
      judge("ws_drop_valid", ws_drop_valid);
      judge("s_axi_awready", s_axi_awready);
      judge("s_axi_wready", s_axi_wready);
      judge("s_axi_bvalid", s_axi_bvalid);
      judge("s_axi_arready", s_axi_arready);
      judge("s_axi_rvalid", s_axi_rvalid);
    end
    if (cycle == RESET_CYCLES + RUN_CYCLES) begin
      $display("FOURSTATE rpk_top: %0d cycles judged, %0d unknown samples of 17 control outputs", judged, unknown);
      if (unknown == 0)
        $display("FOURSTATE PASS");
      else
        $error("FOURSTATE FAIL: control outputs unknown after reset, first %s", first_unknown);
      $finish;
    end
  end

endmodule
