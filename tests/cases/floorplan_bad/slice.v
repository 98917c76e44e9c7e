module rpk_slice (clk, scan_en, scan_in, scan_out);
  input clk;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  wire [3:0] data;
  INVx1_ASAP7_75t_SL inverter0 (
    .A(scan_out[0]),
    .Y(data[0])
  );
  INVx1_ASAP7_75t_R inverter1 (
    .A(scan_out[2]),
    .Y(data[1])
  );
  INVx1_ASAP7_75t_SL inverter2 (
    .A(scan_out[4]),
    .Y(data[2])
  );
  INVx1_ASAP7_75t_R inverter3 (
    .A(scan_out[6]),
    .Y(data[3])
  );
  DFFHQNx1_ASAP7_75t_R flop0 (
    .CLK(clk),
    .D(data[0]),
    .QN(scan_out[0])
  );
  DFFHQNx1_ASAP7_75t_R flop1 (
    .CLK(clk),
    .D(data[0]),
    .QN(scan_out[1])
  );
  DFFHQNx1_ASAP7_75t_R flop2 (
    .CLK(clk),
    .D(data[1]),
    .QN(scan_out[2])
  );
  DFFHQNx1_ASAP7_75t_R flop3 (
    .CLK(clk),
    .D(data[1]),
    .QN(scan_out[3])
  );
  DFFHQNx1_ASAP7_75t_R flop4 (
    .CLK(clk),
    .D(data[2]),
    .QN(scan_out[4])
  );
  DFFHQNx1_ASAP7_75t_R flop5 (
    .CLK(clk),
    .D(data[2]),
    .QN(scan_out[5])
  );
  DFFHQNx1_ASAP7_75t_R flop6 (
    .CLK(clk),
    .D(data[3]),
    .QN(scan_out[6])
  );
  DFFHQNx1_ASAP7_75t_R flop7 (
    .CLK(clk),
    .D(data[3]),
    .QN(scan_out[7])
  );
endmodule
