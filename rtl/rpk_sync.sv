// Reset synchronizer: asserts at once, releases on the second clock edge after the pin rises
module rpk_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic first_n;

  // The kit flop has only QN and stores the inverse of D. The first stage is set in reset
  // and takes a 0, so its QN rises on the first edge after release. The second stage is
  // cleared in reset and inverts that, so its QN is an active-high reset that falls one
  // edge later.
  DFFASRHQNx1_ASAP7_75t_R u_first (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n),
    .QN     (first_n)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second (
    .CLK    (clk),
    .D      (first_n),
    .RESETN (rst_n),
    .SETN   (1'b1),
    .QN     (reset)
  );

endmodule
