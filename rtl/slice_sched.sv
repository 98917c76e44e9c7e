// Pending reads of the eight banks and the read pipeline around the match. Bank b keeps 32
// entries indexed {warp slot, lane group}, each with the destination of lane b + 8 * group and
// its next record, eligible once the directory has assigned it and the warp has fully arrived.
// The match only picks the destination position that a bank serves. On the grant edge each
// bank then looks up an entry for that slice and position, oldest warp first, reads it straight
// away, and the metadata follows the read data to the crossbar.
module slice_sched
  import rpk_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             clear,

  // permission
  input  logic                             perm_valid,
  input  logic [1:0]                       perm_dest,

  // assignments
  input  logic                             asg_valid,
  input  logic [2:0]                       asg_slot,
  input  logic [1:0]                       asg_group,
  input  logic [LANES-1:0]                 asg_mask,
  input  logic [LANES*DEST_BITS-1:0]       asg_dest,

  // key beats mark the active lanes pending
  input  logic                             key_valid,
  input  logic [2:0]                       key_slot,
  input  logic [1:0]                       key_group,
  input  logic [LANES-1:0]                 key_mask,

  // warp slots
  input  logic [WARP_SLOTS-1:0]            slot_arrived,
  input  logic [WARP_SLOTS-1:0][WARP_SLOTS-1:0] slot_older,
  output logic [WARP_SLOTS-1:0]            slot_busy,

  // bank reads
  output logic [LANES-1:0]                 read_enable,
  output logic [LANES-1:0][6:0]            read_address,

  // to the crossbar, in step with the bank read data registers
  output logic                             stage_sent,
  output logic [1:0]                       stage_dest,
  output logic [LANES-1:0][LANES-1:0]      stage_select,
  output logic [LANES-1:0][6:0]            stage_meta
);

  localparam int TABLE_ENTRIES = WARP_SLOTS * 4;

  logic                                    assign_valid;
  logic [2:0]                              assign_slot;
  logic [1:0]                              assign_group;
  logic [LANES-1:0]                        assign_mask;
  logic [LANES-1:0][DEST_BITS-1:0]         assign_dest;

  logic [LANES-1:0][WARP_SLOTS-1:0]        bank_busy;
  logic [LANES-1:0][SLICES-1:0][LANES-1:0] bank_request;
  logic [SLICES-1:0][LANES-1:0][LANES-1:0] request;

  logic                                    grant_sent;
  logic [LANES-1:0][1:0]                   grant_dest;
  logic [LANES-1:0]                        grant_valid;
  logic [LANES-1:0][2:0]                   grant_position;

  logic [LANES-1:0]                        found;
  logic [LANES-1:0][6:0]                   found_meta;

  logic                                    read_sent;
  logic [1:0]                              read_dest;
  logic [LANES-1:0]                        read_valid;
  logic [LANES-1:0][2:0]                   read_position;
  logic [LANES-1:0][6:0]                   read_meta;

  // assignment register
  always_ff @(posedge clk) begin
    if (clear) begin
      assign_valid <= 1'b0;
    end else begin
      assign_valid <= asg_valid;
    end
  end

  always_ff @(posedge clk) begin
    assign_slot <= asg_slot;
    assign_group <= asg_group;
    assign_mask <= asg_mask;
    assign_dest <= asg_dest;
  end

  // Checks armed after reset, for the tables' assertions

  logic checks_armed;

  rpk_check_arm u_check_arm (
    .clk   (clk),
    .clear (clear),
    .armed (checks_armed)
  );

  // pending-read tables
  for (genvar b = 0; b < LANES; b++) begin : g_table
    logic [TABLE_ENTRIES-1:0]        pending;
    logic [TABLE_ENTRIES-1:0]        assigned;
    logic [TABLE_ENTRIES-1:0][1:0]   next_record;
    logic [TABLE_ENTRIES-1:0][1:0]   dest_slice;
    logic [TABLE_ENTRIES-1:0][2:0]   landing_slot;
    logic [TABLE_ENTRIES-1:0][4:0]   dest_lane;
    logic [TABLE_ENTRIES-1:0]        eligible;
    logic [TABLE_ENTRIES-1:0]        key_hit;
    logic [TABLE_ENTRIES-1:0]        assign_hit;
    logic [TABLE_ENTRIES-1:0]        hit;
    logic [WARP_SLOTS-1:0]           slot_hit;
    logic [WARP_SLOTS-1:0]           slot_pick;
    logic [TABLE_ENTRIES-1:0]        group_pick;
    logic [TABLE_ENTRIES-1:0]        selected;
    logic [SLICES-1:0][LANES-1:0]    gathered;
    logic [SLICES-1:0][LANES-1:0]    requested;
    logic [WARP_SLOTS-1:0][1:0]      slot_group;
    logic [WARP_SLOTS-1:0][1:0]      slot_record;
    logic [WARP_SLOTS-1:0][2:0]      slot_landing;
    logic [WARP_SLOTS-1:0][1:0]      slot_lane_group;
    logic [4:0]                      selected_entry;
    logic [1:0]                      selected_record;
    logic [2:0]                      selected_landing;
    logic [1:0]                      selected_group;

    always_comb begin
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        eligible[e] = assigned[e] & slot_arrived[e / 4];
        key_hit[e] = key_valid & key_mask[b] & ({key_slot, key_group} == 5'(e));
        assign_hit[e] = assign_valid & assign_mask[b] & ({assign_slot, assign_group} == 5'(e));
      end
    end

    // Requests by destination slice and position, registered beside the table. They reach the
    // match two edges after the table state they come from, so up to three grants are still in
    // flight. The permission's destination slice advances every cycle, so those grants went to
    // other slices and a request is never stale for its own. With any other order a stale
    // request costs at most an empty position, because the lookup reads the current table and
    // never reads a record twice.
    always_comb begin
      gathered = '0;
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (eligible[e]) begin
          gathered[dest_slice[e]][dest_lane[e][2:0]] = 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (clear) begin
        requested <= '0;
      end else begin
        requested <= gathered;
      end
    end

    assign bank_request[b] = requested;

    // lookup on the grant edge
    always_comb begin
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        hit[e] = grant_valid[b] & eligible[e] & (dest_slice[e] == grant_dest[b]) & (dest_lane[e][2:0] == grant_position[b]);
      end
    end

    // The oldest warp goes first, so a young warp in a low slot can't hold back the last
    // records of an older one. Within a warp the lowest lane group goes first.
    always_comb begin
      for (int t = 0; t < WARP_SLOTS; t++) begin
        slot_hit[t] = |hit[4*t +: 4];
      end
      for (int t = 0; t < WARP_SLOTS; t++) begin
        slot_pick[t] = slot_hit[t] & ~(|(slot_hit & slot_older[t]));
        group_pick[4*t] = hit[4*t];
        group_pick[4*t+1] = hit[4*t+1] & ~hit[4*t];
        group_pick[4*t+2] = hit[4*t+2] & ~(|hit[4*t +: 2]);
        group_pick[4*t+3] = hit[4*t+3] & ~(|hit[4*t +: 3]);
      end
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        selected[e] = group_pick[e] & slot_pick[e / 4];
      end
    end

    // Each slot first resolves its own lowest group, so the slot pick only selects among
    // eight ready answers on the way to the macro address.
    always_comb begin
      for (int t = 0; t < WARP_SLOTS; t++) begin
        slot_group[t] = 2'd0;
        slot_record[t] = 2'd0;
        slot_landing[t] = 3'd0;
        slot_lane_group[t] = 2'd0;
        for (int g = 0; g < 4; g++) begin
          if (group_pick[4*t+g]) begin
            slot_group[t] = slot_group[t] | 2'(g);
            slot_record[t] = slot_record[t] | next_record[4*t+g];
            slot_landing[t] = slot_landing[t] | landing_slot[4*t+g];
            slot_lane_group[t] = slot_lane_group[t] | dest_lane[4*t+g][4:3];
          end
        end
      end
      selected_entry = 5'd0;
      selected_record = 2'd0;
      selected_landing = 3'd0;
      selected_group = 2'd0;
      for (int t = 0; t < WARP_SLOTS; t++) begin
        if (slot_pick[t]) begin
          selected_entry = selected_entry | {3'(t), slot_group[t]};
          selected_record = selected_record | slot_record[t];
          selected_landing = selected_landing | slot_landing[t];
          selected_group = selected_group | slot_lane_group[t];
        end
      end
    end

    assign found[b] = |hit;
    assign found_meta[b] = {selected_landing, selected_group, selected_record};
    assign read_enable[b] = found[b];
    assign read_address[b] = {selected_entry, selected_record};

    // entry state, a lane is pending from its key beat until its last read
    always_ff @(posedge clk) begin
      if (clear) begin
        pending <= '0;
        assigned <= '0;
      end else begin
        for (int e = 0; e < TABLE_ENTRIES; e++) begin
          if (key_hit[e]) begin
            pending[e] <= 1'b1;
          end
          if (assign_hit[e]) begin
            assigned[e] <= 1'b1;
          end
          if (selected[e] && next_record[e] == 2'd3) begin
            pending[e] <= 1'b0;
            assigned[e] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int e = 0; e < TABLE_ENTRIES; e++) begin
        if (assign_hit[e]) begin
          next_record[e] <= 2'd0;
          dest_slice[e] <= assign_dest[b][9:8];
          landing_slot[e] <= assign_dest[b][7:5];
          dest_lane[e] <= assign_dest[b][4:0];
        end else if (selected[e]) begin
          next_record[e] <= next_record[e] + 2'd1;
        end
      end
    end

    always_comb begin
      for (int s = 0; s < WARP_SLOTS; s++) begin
        bank_busy[b][s] = |pending[4*s +: 4];
      end
    end

    // one entry per lookup
    assert property (@(posedge clk) disable iff (!checks_armed || clear !== 1'b0) $onehot0(selected) && ((|selected) == (|hit)));

    // the directory assigns only lanes that were active in their key beat
    assert property (@(posedge clk) disable iff (!checks_armed || clear !== 1'b0) (assign_hit & ~pending) == '0);
    assert property (@(posedge clk) disable iff (!checks_armed || clear !== 1'b0) (assign_hit & assigned) == '0);
  end

  always_comb begin
    slot_busy = '0;
    for (int b = 0; b < LANES; b++) begin
      slot_busy = slot_busy | bank_busy[b];
    end
  end

  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      for (int j = 0; j < LANES; j++) begin
        for (int b = 0; b < LANES; b++) begin
          request[d][j][b] = bank_request[b][d][j];
        end
      end
    end
  end

  // match: requests on edge E-2, offers on E-1, permission on E, grant on E+1
  slice_match u_match (
    .clk           (clk),
    .reset         (reset),
    .clear         (clear),
    .request       (request),
    .perm_valid    (perm_valid),
    .perm_dest     (perm_dest),
    .grant_sent    (grant_sent),
    .grant_dest    (grant_dest),
    .grant_valid   (grant_valid),
    .grant_position(grant_position)
  );

  // macro address latch, E+2
  always_ff @(posedge clk) begin
    if (clear) begin
      read_valid <= '0;
    end else begin
      read_valid <= found;
    end
  end

  always_ff @(posedge clk) begin
    read_position <= grant_position;
    read_meta <= found_meta;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_sent <= 1'b0;
      read_dest <= 2'd0;
      stage_sent <= 1'b0;
      stage_dest <= 2'd0;
    end else begin
      read_sent <= grant_sent;
      read_dest <= grant_dest[0];
      stage_sent <= read_sent;
      stage_dest <= read_dest;
    end
  end

  // bank read data register, E+3
  always_ff @(posedge clk) begin
    if (clear) begin
      stage_select <= '0;
    end else begin
      for (int b = 0; b < LANES; b++) begin
        for (int j = 0; j < LANES; j++) begin
          stage_select[b][j] <= read_valid[b] & (read_position[b] == 3'(j));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_meta <= read_meta;
  end

endmodule
