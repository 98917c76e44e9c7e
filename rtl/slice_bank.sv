// One bank: the register file macro, its MBIST collar and the bank read data register.
// The collar muxes sit only on the macro inputs. The read data goes straight into the read
// data register, and the collar's comparator looks at that register two cycles after the read.
module slice_bank (
  input  logic        clk,
  input  logic        reset,

  // functional ports
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,

  // collar
  input  logic        bist_active,
  input  logic        bist_start,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [6:0]  bist_address,
  input  logic        bist_write_pattern,
  input  logic        bist_compare,
  input  logic        bist_expect_pattern,
  output logic        bist_fail
);

  // checkerboard words, pattern 1 is the complement of pattern 0
  localparam logic [63:0] PATTERN_ZERO = {32{2'b01}};

  logic        macro_read_enable;
  logic [6:0]  macro_read_address;
  logic        macro_write_enable;
  logic [6:0]  macro_write_address;
  logic [63:0] macro_write_data;
  logic [63:0] macro_read_data;
  logic [63:0] expected;
  logic        mismatch;

  // collar muxes
  assign macro_read_enable = bist_active ? bist_read : read_enable;
  assign macro_read_address = bist_active ? bist_address : read_address;
  assign macro_write_enable = bist_active ? bist_write : write_enable;
  assign macro_write_address = bist_active ? bist_address : write_address;
  assign macro_write_data = bist_active ? (PATTERN_ZERO ^ {64{bist_write_pattern}}) : write_data;

  rpk_regfile u_ram (
    .clk          (clk),
    .read_enable  (macro_read_enable),
    .read_address (macro_read_address),
    .read_data    (macro_read_data),
    .write_enable (macro_write_enable),
    .write_address(macro_write_address),
    .write_data   (macro_write_data)
  );

  // bank read data register, the first register behind the macro
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

  // comparator
  assign expected = PATTERN_ZERO ^ {64{bist_expect_pattern}};
  assign mismatch = bist_compare & (read_data != expected);

  always_ff @(posedge clk) begin
    if (reset | bist_start) begin
      bist_fail <= 1'b0;
    end else if (mismatch) begin
      bist_fail <= 1'b1;
    end
  end

endmodule
