// Scan shift testbench for a routed netlist, slice or top
`timescale 1ns/1ps

module scan_tb;

  // We shift a pseudo-random stream into every chain at once and find, for
  // each chain, the delay and polarity at which its scan output repeats its
  // input. An unknown bit or a broken chain finds no match. The generated
  // scan_dut.svh holds the netlist, with every other input tied low.
  parameter int CHAINS = `SCAN_CHAINS;
  parameter int LONGEST = `SCAN_LONGEST;
  parameter int PATTERN = `SCAN_PATTERN;
  parameter real PERIOD = 4.0;
  localparam int CYCLES = LONGEST + PATTERN;

  logic test_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "scan_dut.svh"

  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [63:0] state = 64'h9e37_79b9_7f4a_7c15;

  // xorshift64, so that the stream is the same in every simulator
  function automatic logic [63:0] next_state(logic [63:0] value);
    value ^= value << 13;
    value ^= value >> 7;
    value ^= value << 17;
    return value;
  endfunction

  function automatic bit repeats(int chain, int delay, bit inverted);
    for (int cycle = delay; cycle < CYCLES; cycle++)
      if (seen[cycle][chain] !== (sent[cycle - delay][chain] ^ inverted))
        return 0;
    return 1;
  endfunction

  initial begin
    automatic int failures = 0;

    // settle the clock muxes and scan enable
    #(PERIOD);

    // shift: sample each output, then set up the next input bit
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      seen[cycle] = scan_out;
      state = next_state(state);
      scan_in = state[CHAINS-1:0];
      sent[cycle] = scan_in;
      #(PERIOD / 2) test_clk = 1'b1;
      #(PERIOD / 2) test_clk = 1'b0;
    end

    // measure every chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int length = -1;
      automatic bit inverted = 0;
      automatic int unknown = 0;
      automatic int first_known = -1;
      for (int delay = 1; delay <= LONGEST && length < 0; delay++)
        for (int polarity = 0; polarity < 2 && length < 0; polarity++)
          if (repeats(chain, delay, polarity[0])) begin
            length = delay;
            inverted = polarity[0];
          end
      for (int cycle = LONGEST; cycle < CYCLES; cycle++)
        if ($isunknown(seen[cycle][chain]))
          unknown++;
      for (int cycle = 0; cycle < CYCLES && first_known < 0; cycle++)
        if (!$isunknown(seen[cycle][chain]))
          first_known = cycle;
      if (length > 0) begin
        $display("scan chain %0d: length %0d, %s, first known output in cycle %0d",
                 chain, length, inverted ? "inverted" : "not inverted", first_known);
      end else begin
        $display("scan chain %0d: no match, %0d of the last %0d outputs unknown", chain, unknown, PATTERN);
        failures++;
      end
    end

    if (failures > 0)
      $error("scan shift: %0d of %0d chains failed", failures, CHAINS);
    else
      $display("scan shift: %0d chains passed in %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
