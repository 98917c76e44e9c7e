// Simulation model of the 128 x 64 1R1W register file macro
module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        wclk,
  input  logic        ren_in,
  input  logic        wen_in,
  input  logic [6:0]  raddr_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [0:127];

  // fault lookup
  string own_name;
  int unsigned seen_generation = 0;
  int fault = -1;

  initial own_name = rpk_fault_pkg::normalise($sformatf("%m"));

  function automatic logic [63:0] stuck(logic [63:0] word, logic [6:0] address);
    if (fault >= 0 && address == rpk_fault_pkg::word_address[fault][6:0])
      word[rpk_fault_pkg::bit_index[fault] % 64] = rpk_fault_pkg::stuck_value[fault];
    return word;
  endfunction

  // read port
  always @(posedge rclk) begin
    if (seen_generation != rpk_fault_pkg::generation) begin
      seen_generation = rpk_fault_pkg::generation;
      fault = rpk_fault_pkg::fault_of(own_name);
      if (fault >= 0)
        rpk_fault_pkg::hits = rpk_fault_pkg::hits + 1;
    end
    if ($isunknown({ren_in, raddr_in}) && ren_in !== 1'b0)
      rdata_out <= 'x;
    else if (ren_in)
      rdata_out <= stuck(memory[raddr_in], raddr_in);
  end

  // write port, masked
  always @(posedge wclk) begin
    if ($isunknown({wen_in, waddr_in}) && wen_in !== 1'b0) begin
      for (int i = 0; i < 128; i++)
        memory[i] <= 'x;
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
