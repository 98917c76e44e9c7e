// Key queue macro with its MBIST collar on address, write data and enables
module rpk_keyram (
  input  logic         clk,

  // functional port
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,

  // collar
  input  logic         bist_active,
  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic [7:0]   bist_address,
  input  logic         bist_pattern,

  // goes straight to the first functional register
  output logic [127:0] read_data
);

  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] macro_data;
  logic [127:0] bist_data;

  // column checkerboard, inverted by the pattern bit
  assign bist_data = {64{~bist_pattern, bist_pattern}};

  assign macro_enable = bist_active ? bist_enable : enable;
  assign macro_write = bist_active ? bist_write : write;
  assign macro_address = bist_active ? bist_address : address;
  assign macro_data = bist_active ? bist_data : write_data;

  fakeram_256x128 u_macro (
    .clk     (clk),
    .ce_in   (macro_enable),
    .we_in   (macro_write),
    .addr_in (macro_address),
    .wd_in   (macro_data),
    .rd_out  (read_data)
  );

endmodule
