// The one-cycle match between source banks and destination positions (destination lane mod 8).
// Offers are prepared a cycle ahead for all four destination slices from the registered
// requests: each position picks one requesting bank, a sole requester as it is and otherwise
// by a pointer that moves past the bank it last granted. Once the permission register names
// the destination slice, only the select and the accept are left: each bank takes one offer,
// and an offer that no other bank contended for goes first.
module slice_match
  import rpk_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    reset,
  input  logic                                    clear,

  // [destination slice][position][source bank]
  input  logic [SLICES-1:0][LANES-1:0][LANES-1:0] request,

  // permission
  input  logic                                    perm_valid,
  input  logic [1:0]                              perm_dest,

  // grant register
  output logic                                    grant_sent,
  output logic [LANES-1:0][1:0]                   grant_dest,
  output logic [LANES-1:0]                        grant_valid,
  output logic [LANES-1:0][2:0]                   grant_position
);

  logic [LANES-1:0][LANES-1:0]             priority_mask;
  logic [SLICES-1:0][LANES-1:0][LANES-1:0] winner;
  logic [SLICES-1:0][LANES-1:0]            sole;
  logic [SLICES-1:0][LANES-1:0][LANES-1:0] offer;
  logic [SLICES-1:0][LANES-1:0]            offer_sole;
  logic                                    permit_valid;
  logic [LANES-1:0][1:0]                   permit_dest;
  logic [LANES-1:0][LANES-1:0]             candidate;
  logic [LANES-1:0][LANES-1:0]             candidate_sole;
  logic [LANES-1:0][LANES-1:0]             choice;
  logic [LANES-1:0]                        accept;
  logic [LANES-1:0][LANES-1:0]             granted_source;

  function automatic logic [LANES-1:0] lowest_bit(input logic [LANES-1:0] value);
    logic [LANES-1:0] below;
    below = value << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    return value & ~below;
  endfunction

  function automatic logic [LANES-1:0] bits_above(input logic [LANES-1:0] one_hot);
    logic [LANES-1:0] above;
    above = one_hot << 1;
    above = above | (above << 1);
    above = above | (above << 2);
    above = above | (above << 4);
    return above;
  endfunction

  function automatic logic more_than_one(input logic [LANES-1:0] value);
    logic [LANES-1:0] below;
    below = value << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    return |(value & below);
  endfunction

  function automatic logic [2:0] bit_index(input logic [LANES-1:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < LANES; i++) begin
      if (one_hot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // offers per destination slice and position
  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      for (int j = 0; j < LANES; j++) begin
        if (|(request[d][j] & priority_mask[j])) begin
          winner[d][j] = lowest_bit(request[d][j] & priority_mask[j]);
        end else begin
          winner[d][j] = lowest_bit(request[d][j]);
        end
        sole[d][j] = (|request[d][j]) & ~more_than_one(request[d][j]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      offer <= '0;
      offer_sole <= '0;
    end else begin
      offer <= winner;
      offer_sole <= sole;
    end
  end

  // permission register, the destination copied per bank to keep its fanout small
  always_ff @(posedge clk) begin
    if (reset) begin
      permit_valid <= 1'b0;
      permit_dest <= '0;
    end else begin
      permit_valid <= perm_valid;
      permit_dest <= {LANES{perm_dest}};
    end
  end

  // accept
  always_comb begin
    for (int b = 0; b < LANES; b++) begin
      for (int j = 0; j < LANES; j++) begin
        candidate[b][j] = offer[permit_dest[b]][j][b];
        candidate_sole[b][j] = candidate[b][j] & offer_sole[permit_dest[b]][j];
      end
      if (|candidate_sole[b]) begin
        choice[b] = lowest_bit(candidate_sole[b]);
      end else begin
        choice[b] = lowest_bit(candidate[b]);
      end
      accept[b] = permit_valid & (|candidate[b]);
    end
  end

  // grant register
  always_ff @(posedge clk) begin
    if (clear) begin
      grant_valid <= '0;
    end else begin
      grant_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < LANES; b++) begin
      grant_position[b] <= bit_index(choice[b]);
    end
  end

  // the destination stays copied per bank for the table lookups
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_sent <= 1'b0;
      grant_dest <= '0;
    end else begin
      grant_sent <= permit_valid;
      grant_dest <= permit_dest;
    end
  end

  // pointers move past the accepted bank only
  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      for (int b = 0; b < LANES; b++) begin
        granted_source[j][b] = grant_valid[b] & (grant_position[b] == 3'(j));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      priority_mask <= '1;
    end else begin
      for (int j = 0; j < LANES; j++) begin
        if (|granted_source[j]) begin
          priority_mask[j] <= bits_above(granted_source[j]);
        end
      end
    end
  end

  // Checks

  logic checks_armed;

  rpk_check_arm u_check_arm (
    .clk   (clk),
    .clear (clear),
    .armed (checks_armed)
  );

  // every position is granted to one bank at most
  for (genvar j = 0; j < LANES; j++) begin : g_check
    assert property (@(posedge clk) disable iff (!checks_armed || clear !== 1'b0) $onehot0(granted_source[j]));
  end

endmodule
