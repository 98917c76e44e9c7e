// Simulation model of the 256 x 128 single-port RAM macro
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [0:255];

  // fault lookup
  string own_name;
  int unsigned seen_generation = 0;
  int fault = -1;

  initial own_name = rpk_fault_pkg::normalise($sformatf("%m"));

  function automatic logic [127:0] stuck(logic [127:0] word, logic [7:0] address);
    if (fault >= 0 && address == rpk_fault_pkg::word_address[fault][7:0])
      word[rpk_fault_pkg::bit_index[fault] % 128] = rpk_fault_pkg::stuck_value[fault];
    return word;
  endfunction

  // The kit's model ORs write data into the word; this one writes it plainly.
  always @(posedge clk) begin
    if (seen_generation != rpk_fault_pkg::generation) begin
      seen_generation = rpk_fault_pkg::generation;
      fault = rpk_fault_pkg::fault_of(own_name);
      if (fault >= 0)
        rpk_fault_pkg::hits = rpk_fault_pkg::hits + 1;
    end
    if ($isunknown({ce_in, we_in, addr_in}) && ce_in !== 1'b0) begin
      if (we_in !== 1'b0)
        for (int i = 0; i < 256; i++)
          memory[i] <= 'x;
      rd_out <= 'x;
    end else if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      else
        rd_out <= stuck(memory[addr_in], addr_in);
    end
  end

endmodule
