// Layout revision: bits 7:0 of the ID register. Each bit has a tie-high and a
// tie-low cell of its own, and the parameter picks the one that drives the bit.
// Synthesis and layout keep both cells and the bit's net, so that a change of
// metal and vias alone moves a bit to the other cell (specification, Registers).
module rpk_revision #(
  parameter logic [7:0] REVISION = 8'h02
) (
  output logic [7:0] revision
);

  logic [7:0] high;
  logic [7:0] low;

  for (genvar i = 0; i < 8; i++) begin : g_bit
    TIEHIx1_ASAP7_75t_R u_high (
      .H (high[i])
    );
    TIELOx1_ASAP7_75t_R u_low (
      .L (low[i])
    );
    if (REVISION[i]) begin : g_one
      assign revision[i] = high[i];
    end else begin : g_zero
      assign revision[i] = low[i];
    end
  end

endmodule
