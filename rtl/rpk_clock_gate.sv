// Clock gate, a wrapper of the kit's integrated clock gate cell
module rpk_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic clk_gated
);

  ICGx2_ASAP7_75t_R u_cell (
    .GCLK(clk_gated),
    .ENA (enable),
    .SE  (test_enable),
    .CLK (clk)
  );

endmodule
