// Directory compare stage: one key beat against the entry keys and the two beats ahead of it
module top_dir_match
  import rpk_pkg::*;
(
  input  logic [LANES-1:0][KEY_BITS-1:0]   keys,
  input  logic [LANES-1:0]                 active,
  input  logic [LANES-1:0][LANES-1:0]      same_key,
  input  logic [ENTRIES-1:0][KEY_BITS-1:0] entry_keys,

  // beats in the assignment and finishing stages this cycle
  input  logic [LANES-1:0][KEY_BITS-1:0]   current_keys,
  input  logic [LANES-1:0][KEY_BITS-1:0]   behind_keys,

  output logic [LANES-1:0][ENTRIES-1:0]    entry_match,
  output logic [ENTRIES-1:0][3:0]          entry_lanes,
  output logic [LANES-1:0][LANES-1:0]      current_match,
  output logic [LANES-1:0][3:0]            current_lanes,
  output logic [LANES-1:0][LANES-1:0]      behind_match,
  output logic [LANES-1:0][3:0]            behind_lanes,
  output logic [LANES-1:0][2:0]            rank,
  output logic [3:0]                       groups
);

  logic [LANES-1:0][LANES-1:0] same_active;
  logic [LANES-1:0]            leader;

  // against the entry keys
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        entry_match[i][e] = active[i] & (keys[i] == entry_keys[e]);
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      entry_lanes[e] = '0;
      for (int i = 0; i < LANES; i++) begin
        entry_lanes[e] = entry_lanes[e] + {3'd0, entry_match[i][e]};
      end
    end
  end

  // Against the two beats ahead, for the entries that they may have opened: the key register
  // of such an entry is written only once this compare is done.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        current_match[i][j] = active[i] & (keys[i] == current_keys[j]);
        behind_match[i][j] = active[i] & (keys[i] == behind_keys[j]);
      end
    end
    for (int j = 0; j < LANES; j++) begin
      current_lanes[j] = '0;
      behind_lanes[j] = '0;
      for (int i = 0; i < LANES; i++) begin
        current_lanes[j] = current_lanes[j] + {3'd0, current_match[i][j]};
        behind_lanes[j] = behind_lanes[j] + {3'd0, behind_match[i][j]};
      end
    end
  end

  // within the lanes of this pass: place among the lanes ahead with the same key, and keys
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        same_active[i][j] = same_key[i][j] & active[i] & active[j];
      end
    end
    for (int i = 0; i < LANES; i++) begin
      rank[i] = '0;
      for (int j = 0; j < LANES; j++) begin
        rank[i] = rank[i] + {2'd0, same_active[i][j]};
      end
      leader[i] = active[i] & ~(|same_active[i]);
    end
    groups = '0;
    for (int i = 0; i < LANES; i++) begin
      groups = groups + {3'd0, leader[i]};
    end
  end

endmodule
