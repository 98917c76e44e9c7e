// Arms a unit's assertions once a whole reset has been seen
module rpk_check_arm (
  input  logic clk,
  input  logic clear,
  output logic armed
);

  // Registers power up at random, and clear can read high for an edge or two before the reset
  // acts, so the checks arm only after four high cycles in a row, the shortest reset at the
  // pin. A shift register rather than a counter lets a four-state run arm as the unknowns shift
  // out. These flags feed only assertions, so their start values are given here and not by a
  // reset, and synthesis removes them.
  logic [2:0] history;

  initial history = '0;
  initial armed = 1'b0;

  always_ff @(posedge clk) begin
    history <= {history[1:0], clear};
    armed <= armed | (clear && history == 3'b111);
  end

endmodule
