// Ingress of the slice. A beat goes into the ingress register and on the next edge into all
// eight banks at once, lane k to bank k at {warp slot, lane group, record}. Beat 0 takes the
// lowest free warp slot, beats 0 to 3 also go to the top as key beats, and a slot is freed
// once its 16 beats are in and the scheduler holds no pending lane of it. in_ready is a
// register, so we decide it a beat ahead and drop it only near a warp boundary with no slot free.
module slice_ingress
  import rpk_pkg::*;
(
  input  logic                          clk,
  input  logic                          clear,
  input  logic                          scan_en,

  // ingress port
  input  logic                          in_valid,
  output logic                          in_ready,
  input  logic                          in_first,
  input  logic [BEAT_BITS-1:0]          in_data,
  input  logic [LANES*KEY_BITS-1:0]     in_key,
  input  logic [LANES-1:0]              in_mask,

  // key beats
  output logic                          key_valid,
  output logic [LANES*KEY_BITS-1:0]     key_keys,
  output logic [LANES-1:0]              key_mask,
  output logic [2:0]                    key_slot,
  output logic [1:0]                    key_group,

  // warp slots
  output logic [WARP_SLOTS-1:0]         slot_arrived,
  output logic [WARP_SLOTS-1:0][WARP_SLOTS-1:0] slot_older,
  input  logic [WARP_SLOTS-1:0]         slot_busy,

  // bank writes
  output logic                          write_enable,
  output logic [6:0]                    write_address,
  output logic [BEAT_BITS-1:0]          write_data
);

  logic                          capture_clk;
  logic                          beat_valid;
  logic                          beat_first;
  logic [BEAT_BITS-1:0]          beat_data;
  logic [LANES*KEY_BITS-1:0]     beat_key;
  logic [LANES-1:0]              beat_mask;

  logic                          dropping;
  logic [3:0]                    beat_count;
  logic [2:0]                    current_slot;
  logic [WARP_SLOTS-1:0]         slot_used;

  logic                          take;
  logic [3:0]                    beat_index;
  logic                          warp_start;
  logic                          key_beat;
  logic                          last_beat;
  logic [WARP_SLOTS-1:0]         free_lowest;
  logic [2:0]                    free_slot;
  logic [2:0]                    slot;
  logic [WARP_SLOTS-1:0]         slot_release;
  logic [WARP_SLOTS-1:0]         slot_used_next;
  logic [WARP_SLOTS-1:0]         slot_arrived_next;
  logic [3:0]                    beat_count_next;
  logic                          dropping_next;
  logic                          start_possible;
  logic                          ready_next;

  function automatic logic [WARP_SLOTS-1:0] lowest_slot(input logic [WARP_SLOTS-1:0] value);
    logic [WARP_SLOTS-1:0] below;
    below = value << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    return value & ~below;
  endfunction

  function automatic logic [2:0] slot_index(input logic [WARP_SLOTS-1:0] one_hot);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 0; i < WARP_SLOTS; i++) begin
      if (one_hot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // ingress register, clocked only while a beat is offered
  rpk_clock_gate u_capture_gate (
    .clk        (clk),
    .enable     (in_valid),
    .test_enable(scan_en),
    .clk_gated  (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    beat_first <= in_first;
    beat_data <= in_data;
    beat_key <= in_key;
    beat_mask <= in_mask;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= in_valid & in_ready;
    end
  end

  // beat position, beats are dropped after a clear until one with first set
  assign take = beat_valid & (~dropping | beat_first);
  assign beat_index = dropping ? 4'd0 : beat_count;
  assign warp_start = take & (beat_index == 4'd0);
  assign key_beat = take & (beat_index[3:2] == 2'd0);
  assign last_beat = take & (beat_index == 4'd15);

  // slot allocation and release
  assign free_lowest = lowest_slot(~slot_used);
  assign free_slot = slot_index(free_lowest);
  assign slot = warp_start ? free_slot : current_slot;
  assign slot_release = slot_used & slot_arrived & ~slot_busy;
  assign slot_used_next = (slot_used & ~slot_release) | (warp_start ? free_lowest : '0);
  assign slot_arrived_next = (slot_arrived & ~slot_release) | (last_beat ? WARP_SLOTS'(1) << slot : '0);

  assign beat_count_next = take ? beat_index + 4'd1 : beat_count;
  assign dropping_next = dropping & ~take;

  // The beat offered next may start a warp at count 0, at count 15 if a beat is taken on this
  // edge, or while dropping. Two beats in a row never both start a warp, so one slot still
  // free after this edge is enough.
  assign start_possible = dropping_next | (beat_count_next == 4'd0) | (beat_count_next == 4'd15);
  assign ready_next = ~start_possible | (|(~slot_used_next));

  always_ff @(posedge clk) begin
    if (clear) begin
      dropping <= 1'b1;
      beat_count <= 4'd0;
      current_slot <= 3'd0;
      slot_used <= '0;
      slot_arrived <= '0;
      in_ready <= 1'b0;
    end else begin
      dropping <= dropping_next;
      beat_count <= beat_count_next;
      current_slot <= slot;
      slot_used <= slot_used_next;
      slot_arrived <= slot_arrived_next;
      in_ready <= ready_next;
    end
  end

  // slot_older[s][t] is set when slot t was taken before slot s. A stale bit of a slot
  // that is free again is harmless and is cleared when that slot is taken.
  always_ff @(posedge clk) begin
    if (clear) begin
      slot_older <= '0;
    end else if (warp_start) begin
      for (int s = 0; s < WARP_SLOTS; s++) begin
        if (free_lowest[s]) begin
          slot_older[s] <= slot_used;
        end else begin
          slot_older[s] <= slot_older[s] & ~free_lowest;
        end
      end
    end
  end

  // bank writes
  assign write_enable = take;
  assign write_address = {slot, beat_index[1:0], beat_index[3:2]};
  assign write_data = beat_data;

  // key beats to the top
  always_ff @(posedge clk) begin
    if (clear) begin
      key_valid <= 1'b0;
      key_mask <= '0;
      key_slot <= 3'd0;
      key_group <= 2'd0;
    end else begin
      key_valid <= key_beat & (|beat_mask);
      if (key_beat) begin
        key_mask <= beat_mask;
        key_slot <= slot;
        key_group <= beat_index[1:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (key_beat) begin
      key_keys <= beat_key;
    end
  end

  // Checks

  logic checks_armed;

  rpk_check_arm u_check_arm (
    .clk   (clk),
    .clear (clear),
    .armed (checks_armed)
  );

  // a warp never starts without a free slot
  assert property (@(posedge clk) disable iff (!checks_armed || clear !== 1'b0) warp_start |-> (|(~slot_used)));

endmodule
