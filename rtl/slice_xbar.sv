// Stage-1 crossbar: each bank read data register goes to the position of its destination lane
// (destination lane mod 8), and the stage-1 register drives the stage-2 port directly.
module slice_xbar
  import rpk_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,

  input  logic [LANES-1:0][RECORD_BITS-1:0] bank_data,
  input  logic [LANES-1:0][LANES-1:0]      select,
  input  logic [LANES-1:0][6:0]            meta,
  input  logic                             sent,
  input  logic [1:0]                       dest,

  output logic                             s2o_sent,
  output logic [1:0]                       s2o_dest,
  output logic [S2_BITS-1:0]               s2o_data
);

  logic [LANES-1:0][RECORD_BITS-1:0]   position_data;
  logic [LANES-1:0][POS_META_BITS-1:0] position_meta;

  // the selects are one-hot per position, so an and-or tree is enough
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      position_data[j] = '0;
      position_meta[j] = '0;
      for (int b = 0; b < LANES; b++) begin
        if (select[b][j]) begin
          position_data[j] = position_data[j] | bank_data[b];
          position_meta[j] = position_meta[j] | {1'b1, meta[b]};
        end
      end
    end
  end

  // stage-1 register, E+4
  always_ff @(posedge clk) begin
    s2o_data <= {position_meta, position_data};
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      s2o_sent <= 1'b0;
      s2o_dest <= 2'd0;
    end else begin
      s2o_sent <= sent;
      s2o_dest <= dest;
    end
  end

  // Checks

  logic checks_armed;

  rpk_check_arm u_check_arm (
    .clk   (clk),
    .clear (reset),
    .armed (checks_armed)
  );

  for (genvar j = 0; j < LANES; j++) begin : g_check
    logic [LANES-1:0] column;
    for (genvar b = 0; b < LANES; b++) begin : g_column
      assign column[b] = select[b][j];
    end
    assert property (@(posedge clk) disable iff (!checks_armed || reset !== 1'b0) $onehot0(column));
  end

endmodule
