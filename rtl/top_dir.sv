// Destination-warp directory. Key beats from the four queues are compared with every entry key in
// one stage and assigned in the next, one beat per cycle, with the entries opened by the two beats
// ahead forwarded. The assignment stage commits lane counts, closes and at most one opening, and
// the cycle after it gives the opening its key and tells the slice where its lanes go. A beat that
// needs a further opening or a free entry goes round the compare stage again, and the beat behind
// it is held and compared again.
module top_dir
  import rpk_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   clear,
  input  logic                                   hold,
  input  logic [15:0]                            idle_limit,

  // key queues
  input  logic [SLICES-1:0][5:0]                 queue_count,
  output logic [SLICES-1:0]                      read_request,
  input  logic [SLICES-1:0]                      read_valid,
  input  logic [SLICES-1:0][LANES*KEY_BITS-1:0]  read_keys,
  input  logic [SLICES-1:0][LANES-1:0]           read_mask,
  input  logic [SLICES-1:0][2:0]                 read_slot,
  input  logic [SLICES-1:0][1:0]                 read_group,

  // assignments, one port per source slice
  output logic [SLICES-1:0]                      asg_valid,
  output logic [SLICES-1:0][2:0]                 asg_slot,
  output logic [SLICES-1:0][1:0]                 asg_group,
  output logic [SLICES-1:0][LANES-1:0]           asg_mask,
  output logic [SLICES-1:0][LANES*DEST_BITS-1:0] asg_dest,

  // landing slots
  input  logic                                   release_valid,
  input  logic [4:0]                             release_entry,
  input  logic                                   flush,
  input  logic                                   done_valid,
  input  logic [4:0]                             done_entry,
  output logic [ENTRIES-1:0]                     closed,
  output logic [ENTRIES-1:0][5:0]                lanes,
  output logic [ENTRIES-1:0][KEY_BITS-1:0]       keys,

  // status
  output logic [5:0]                             open_count,
  output logic [5:0]                             held_count
);

  localparam int FIFO_DEPTH = 4;
  localparam int SLICE_ENTRIES = ENTRIES / SLICES;

  // entry states
  localparam logic [1:0] NOT_HELD = 2'd0;
  localparam logic [1:0] FREE = 2'd1;
  localparam logic [1:0] OPEN = 2'd2;
  localparam logic [1:0] CLOSED = 2'd3;

  typedef enum logic [2:0] {
    RUN    = 3'd0,
    REPLAY = 3'd1,
    SECOND = 3'd2,
    EVICT  = 3'd3,
    WAIT   = 3'd4
  } mode_t;

  // a key beat, with same[i][j] set when lanes j < i carry one key
  typedef struct packed {
    logic [LANES-1:0][KEY_BITS-1:0] keys;
    logic [LANES-1:0][LANES-1:0]    same;
    logic [LANES-1:0]               mask;
    logic [2:0]                     slot;
    logic [1:0]                     group;
    logic [1:0]                     source;
  } beat_t;

  // a beat with the lanes of its current pass and those left for later passes
  typedef struct packed {
    logic                           valid;
    beat_t                          beat;
    logic [LANES-1:0]               part;
    logic [LANES-1:0]               rest;
    logic                           single;
  } pass_t;

  // entries
  logic [ENTRIES-1:0][1:0]                   state;
  logic [ENTRIES-1:0][KEY_BITS-1:0]          entry_key;
  logic [ENTRIES-1:0][5:0]                   count;
  logic [ENTRIES-1:0][15:0]                  idle_count;
  logic [SLICES-1:0][1:0]                    pointer;
  logic [5:0]                                free_count;
  logic                                      flush_pending;
  mode_t                                     mode;
  mode_t                                     mode_next;
  logic                                      from_replay;
  logic                                      from_second;

  // front end
  logic [1:0]                                turn;
  logic [2:0]                                issue_history;
  logic [2:0]                                in_flight;
  logic                                      room;
  logic [SLICES-1:0]                         queue_ready;
  logic [SLICES-1:0]                         pick;
  logic [1:0]                                pick_index;
  logic                                      pick_any;
  beat_t                                     incoming;
  beat_t [FIFO_DEPTH-1:0]                    fifo;
  beat_t                                     fifo_head_next;
  logic [2:0]                                fifo_count;
  logic [1:0]                                fifo_read;
  logic [1:0]                                fifo_write;
  logic                                      fifo_push;
  logic                                      fifo_pop;

  // compare stage
  pass_t                                     compare_pass;
  pass_t                                     compare_next;
  logic [LANES-1:0]                          replay_rest;
  logic                                      replay_single;
  logic [LANES-1:0]                          compare_active;
  logic [LANES-1:0][ENTRIES-1:0]             match_entry;
  logic [ENTRIES-1:0][3:0]                   match_lanes;
  logic [LANES-1:0][LANES-1:0]               match_current;
  logic [LANES-1:0][3:0]                     match_current_lanes;
  logic [LANES-1:0][LANES-1:0]               match_behind;
  logic [LANES-1:0][3:0]                     match_behind_lanes;
  logic [LANES-1:0][2:0]                     match_rank;
  logic [3:0]                                match_groups;

  // assignment stage registers
  pass_t                                     d_pass;
  pass_t                                     r_pass;
  logic [LANES-1:0][ENTRIES-1:0]             d_entry_match;
  logic [ENTRIES-1:0][3:0]                   d_entry_lanes;
  logic [LANES-1:0][LANES-1:0]               d_current_match;
  logic [LANES-1:0][3:0]                     d_current_lanes;
  logic [LANES-1:0][LANES-1:0]               d_behind_match;
  logic [LANES-1:0][3:0]                     d_behind_lanes;
  logic [LANES-1:0][2:0]                     d_rank;
  logic [3:0]                                d_groups;
  logic [ENTRIES-1:0]                        forward_entry;
  logic [ENTRIES-1:0]                        forward_kept;
  logic                                      forward_fresh;
  logic [4:0]                                forward_index;
  logic [LANES-1:0]                          forward_lane;
  logic [ENTRIES-1:0]                        second_entry;
  logic [4:0]                                second_index;
  logic [LANES-1:0]                          second_lane;

  // assignment stage
  logic                                      squash;
  logic                                      flush_now;
  logic                                      take;
  logic                                      assigning;
  logic                                      d_load;
  logic [LANES-1:0]                          forward_column;
  logic [3:0]                                forward_lanes;
  logic                                      forward_open;
  logic [4:0]                                forward_count;
  logic [LANES-1:0]                          second_column;
  logic [3:0]                                second_lanes;
  logic                                      second_open;
  logic [4:0]                                second_count;
  logic [ENTRIES-1:0]                        plain_entry;
  logic [LANES-1:0][ENTRIES-1:0]             hit_vector;
  logic [ENTRIES-1:0][5:0]                   count_now;
  logic [ENTRIES-1:0]                        open_now;
  logic [ENTRIES-1:0]                        free_now;
  logic [LANES-1:0]                          hit;
  logic [LANES-1:0][4:0]                     hit_entry;
  logic [LANES-1:0]                          plain_hit;
  logic [LANES-1:0][4:0]                     plain_count;
  logic [LANES-1:0][5:0]                     plain_sum;
  logic [LANES-1:0][3:0]                     group_size;
  logic [LANES-1:0][4:0]                     size_sum;
  logic [LANES-1:0]                          fit;
  logic [LANES-1:0]                          need;
  logic [LANES-1:0]                          first_need;
  logic [ENTRIES-1:0]                        joined;
  logic [ENTRIES-1:0][5:0]                   total;
  logic [ENTRIES-1:0]                        fill;
  logic [ENTRIES-1:0]                        overflow;
  logic                                      any_need;
  logic                                      unsafe;
  logic                                      can_open;
  logic                                      commit;
  logic                                      opened;
  logic                                      no_room;
  logic [SLICES-1:0]                         slice_free;
  logic [1:0]                                chosen_slice;
  logic [2:0]                                chosen_slot;
  logic [4:0]                                new_entry;
  logic [ENTRIES-1:0]                        reload;
  logic [ENTRIES-1:0]                        idle_close;
  logic [ENTRIES-1:0]                        evict_close;
  logic                                      release_take;
  logic [5:0]                                open_total;
  logic [5:0]                                not_held_total;
  logic [5:0]                                closed_total;

  // finishing stage registers
  logic                                      d2_valid;
  logic [LANES-1:0]                          d2_need;
  logic [LANES-1:0]                          d2_first;
  logic [LANES-1:0]                          d2_fit;
  logic [LANES-1:0][4:0]                     d2_position;
  logic [LANES-1:0][4:0]                     d2_size_sum;
  logic [LANES-1:0][2:0]                     d2_rank;
  logic [LANES-1:0]                          d2_forward_hit;
  logic [LANES-1:0]                          d2_second_hit;
  logic [4:0]                                d2_forward_count;
  logic [4:0]                                d2_second_count;
  logic [LANES-1:0][4:0]                     d2_hit_entry;
  logic [4:0]                                d2_new_entry;
  logic [ENTRIES-1:0]                        d2_open;
  logic [SLICES-1:0]                         d2_source;
  logic                                      d2_opened;
  logic                                      d2_unsafe;
  logic                                      d2_no_room;

  // finishing stage
  logic [LANES-1:0]                          d2_group;
  logic [LANES-1:0]                          d2_assigned;
  logic [LANES-1:0]                          d2_left;
  logic                                      d2_several;
  logic                                      d2_pending;
  logic [KEY_BITS-1:0]                       d2_new_key;
  logic [5:0]                                d2_new_count;
  logic [LANES-1:0][DEST_BITS-1:0]           d2_dest;

  // eviction
  logic [ENTRIES-1:0]                        evict_candidates;
  logic [ENTRIES-1:0]                        evict_with_bit;
  logic [ENTRIES-1:0]                        evict_filtered;
  logic [ENTRIES-1:0]                        evict_lowest;
  logic [2:0]                                evict_step;
  logic [2:0]                                evict_bit;

  // ------------------------------------------------------------------
  // queue reads

  // A read issued now lands in the FIFO four edges later. Reads still in flight are counted
  // against the room, refused ones included.
  assign in_flight = {2'd0, issue_history[0]} + {2'd0, issue_history[1]} + {2'd0, issue_history[2]};
  assign room = ({1'b0, fifo_count} - {3'd0, fifo_pop} + {1'b0, in_flight}) < 4'd4;

  // The count still includes a read that the queue performs this cycle.
  always_comb begin
    for (int q = 0; q < SLICES; q++) begin
      queue_ready[q] = ~hold & room & (queue_count[q] > {5'd0, read_request[q]});
    end
  end

  always_comb begin
    pick = '0;
    pick_index = turn;
    pick_any = 1'b0;
    for (int k = 0; k < SLICES; k++) begin
      if (!pick_any && queue_ready[2'(turn + 2'(k))]) begin
        pick_any = 1'b1;
        pick_index = 2'(turn + 2'(k));
      end
    end
    if (pick_any) begin
      pick[pick_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      read_request <= '0;
      issue_history <= '0;
      turn <= '0;
    end else begin
      read_request <= pick;
      issue_history <= {issue_history[1:0], pick_any};
      if (pick_any) begin
        turn <= pick_index + 2'd1;
      end
    end
  end

  // beat FIFO, with the same-key matrix formed on the way in
  always_comb begin
    incoming = '0;
    for (int q = 0; q < SLICES; q++) begin
      if (read_valid[q]) begin
        incoming.keys = read_keys[q];
        incoming.mask = read_mask[q];
        incoming.slot = read_slot[q];
        incoming.group = read_group[q];
        incoming.source = 2'(q);
      end
    end
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < LANES; j++) begin
        incoming.same[i][j] = (j < i) && (incoming.keys[i] == incoming.keys[j]);
      end
    end
  end

  assign fifo_push = |read_valid;

  always_ff @(posedge clk) begin
    if (clear) begin
      fifo_count <= '0;
      fifo_read <= '0;
      fifo_write <= '0;
    end else begin
      fifo_count <= fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop};
      fifo_read <= fifo_read + {1'b0, fifo_pop};
      fifo_write <= fifo_write + {1'b0, fifo_push};
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_push) begin
      fifo[fifo_write] <= incoming;
    end
  end

  // The pop is known late, so the next head is picked from candidates that are ready early.
  always_comb begin
    if (fifo_count == 3'd0 || (fifo_count == 3'd1 && fifo_pop)) begin
      fifo_head_next = incoming;
    end else if (fifo_pop) begin
      fifo_head_next = fifo[fifo_read + 2'd1];
    end else begin
      fifo_head_next = fifo[fifo_read];
    end
  end

  // ------------------------------------------------------------------
  // compare stage

  // The compare stage works from a register. It is loaded with the FIFO head, with the rest of a
  // beat going round again, or with the beat held behind that one.
  always_comb begin
    if (mode == RUN) begin
      replay_rest = d2_left;
      replay_single = r_pass.single | d2_unsafe;
    end else begin
      replay_rest = r_pass.rest;
      replay_single = r_pass.single;
    end
    compare_next.valid = fifo_count + {2'd0, fifo_push} - {2'd0, fifo_pop} != 3'd0;
    compare_next.beat = fifo_head_next;
    compare_next.part = fifo_head_next.mask;
    compare_next.rest = '0;
    compare_next.single = 1'b0;
    if (mode_next == REPLAY) begin
      compare_next.valid = r_pass.valid;
      compare_next.beat = r_pass.beat;
      if (replay_single) begin
        compare_next.part = replay_rest & (~replay_rest + 8'd1);
      end else begin
        compare_next.part = replay_rest;
      end
      compare_next.rest = replay_rest & ~compare_next.part;
      compare_next.single = replay_single;
    end else if (mode_next == SECOND) begin
      compare_next = d_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      compare_pass.valid <= 1'b0;
    end else begin
      compare_pass.valid <= compare_next.valid;
    end
    compare_pass.beat <= compare_next.beat;
    compare_pass.part <= compare_next.part;
    compare_pass.rest <= compare_next.rest;
    compare_pass.single <= compare_next.single;
  end

  assign compare_active = compare_pass.part & {LANES{compare_pass.valid}};

  top_dir_match u_match (
    .keys          (compare_pass.beat.keys),
    .active        (compare_active),
    .same_key      (compare_pass.beat.same),
    .entry_keys    (entry_key),
    .current_keys  (d_pass.beat.keys),
    .behind_keys   (r_pass.beat.keys),
    .entry_match   (match_entry),
    .entry_lanes   (match_lanes),
    .current_match (match_current),
    .current_lanes (match_current_lanes),
    .behind_match  (match_behind),
    .behind_lanes  (match_behind_lanes),
    .rank          (match_rank),
    .groups        (match_groups)
  );

  // ------------------------------------------------------------------
  // pass control

  // The finishing stage of the previous beat decides whether the beat now in the assignment
  // stage may go on, early enough to stop every commit below.
  assign squash = d2_valid & d2_pending;

  always_comb begin
    case (mode)
      RUN:     flush_now = flush_pending & ~squash;
      EVICT:   flush_now = flush_pending;
      WAIT:    flush_now = flush_pending;
      default: flush_now = 1'b0;
    endcase
  end

  assign take = (mode == RUN) & ~hold & ~flush_now & ~squash;
  assign assigning = d_pass.valid & (take | from_second);
  assign d_load = take | from_replay | from_second;
  assign fifo_pop = take & (fifo_count != 3'd0);

  always_ff @(posedge clk) begin
    if (clear) begin
      d_pass.valid <= 1'b0;
      r_pass.valid <= 1'b0;
    end else begin
      if (d_load) begin
        d_pass.valid <= compare_pass.valid;
        r_pass.valid <= d_pass.valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d_load) begin
      d_pass.beat <= compare_pass.beat;
      d_pass.part <= compare_pass.part;
      d_pass.rest <= compare_pass.rest;
      d_pass.single <= compare_pass.single;
      r_pass.beat <= d_pass.beat;
      r_pass.part <= d_pass.part;
      r_pass.rest <= d_pass.rest;
      r_pass.single <= d_pass.single;
      d_entry_match <= match_entry;
      d_entry_lanes <= match_lanes;
      d_current_match <= match_current;
      d_current_lanes <= match_current_lanes;
      d_behind_match <= match_behind;
      d_behind_lanes <= match_behind_lanes;
      d_rank <= match_rank;
      d_groups <= match_groups;
    end else if (squash) begin
      r_pass.rest <= d2_left;
      r_pass.single <= r_pass.single | d2_unsafe;
    end
  end

  always_comb begin
    mode_next = mode;
    case (mode)
      RUN: begin
        if (squash) begin
          mode_next = d2_no_room ? EVICT : REPLAY;
        end
      end
      REPLAY: begin
        mode_next = SECOND;
      end
      SECOND: begin
        mode_next = RUN;
      end
      EVICT: begin
        if (evict_step == 3'd5) begin
          mode_next = WAIT;
        end
      end
      WAIT: begin
        if (free_count != 6'd0) begin
          mode_next = REPLAY;
        end
      end
      default: begin
        mode_next = RUN;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      mode <= RUN;
      from_replay <= 1'b0;
      from_second <= 1'b0;
      evict_step <= '0;
    end else begin
      mode <= mode_next;
      from_replay <= mode_next == REPLAY;
      from_second <= mode_next == SECOND;
      if (mode == EVICT) begin
        evict_step <= evict_step + 3'd1;
      end else begin
        evict_step <= '0;
      end
    end
  end

  // ------------------------------------------------------------------
  // assignment stage

  // The entry opened last cycle turns open at the end of this one, and its count is the one
  // given by the finishing stage.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      open_now[e] = (state[e] == OPEN) | d2_open[e];
      free_now[e] = (state[e] == FREE) & ~d2_open[e];
      if (d2_open[e]) begin
        count_now[e] = d2_new_count;
      end else begin
        count_now[e] = count[e];
      end
    end
  end

  // Entries opened by the two beats ahead are missing from this beat's compare with the entry
  // keys. Their columns come from the compares with those beats, at the lane whose key opened
  // each, and they enter the per-lane results as terms of their own. Keys are unique among
  // open entries, so at most one term of a lane is set.
  always_comb begin
    forward_lanes = '0;
    second_lanes = '0;
    for (int j = 0; j < LANES; j++) begin
      if (forward_lane[j]) begin
        forward_lanes = d_current_lanes[j];
      end
      if (second_lane[j]) begin
        second_lanes = d_behind_lanes[j];
      end
    end
    forward_open = |(forward_entry & open_now);
    second_open = |(second_entry & open_now);
    forward_count = '0;
    second_count = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (forward_entry[e]) begin
        forward_count = count_now[e][4:0];
      end
      if (second_entry[e]) begin
        second_count = count_now[e][4:0];
      end
    end
    plain_entry = open_now & ~forward_entry & ~second_entry;
    for (int i = 0; i < LANES; i++) begin
      forward_column[i] = |(d_current_match[i] & forward_lane) & forward_open;
      second_column[i] = |(d_behind_match[i] & second_lane) & second_open;
      for (int e = 0; e < ENTRIES; e++) begin
        hit_vector[i][e] = d_entry_match[i][e] & plain_entry[e];
      end
    end
  end

  // Per lane: the open entry of its key, and its place after the lanes ahead of it. An entry
  // opened by one of the two beats ahead holds few lanes, so only the plain entries can run out
  // of room, and the fit of a lane needs the sum for those alone.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      plain_hit[i] = |hit_vector[i];
      plain_count[i] = '0;
      hit_entry[i] = ({5{forward_column[i]}} & forward_index) | ({5{second_column[i]}} & second_index);
      for (int e = 0; e < ENTRIES; e++) begin
        plain_count[i] = plain_count[i] | ({5{hit_vector[i][e]}} & count[e][4:0]);
        hit_entry[i] = hit_entry[i] | ({5{hit_vector[i][e]}} & 5'(e));
      end
      plain_sum[i] = {1'b0, plain_count[i]} + {3'd0, d_rank[i]};
      hit[i] = plain_hit[i] | forward_column[i] | second_column[i];
      fit[i] = (plain_hit[i] & ~plain_sum[i][5]) | forward_column[i] | second_column[i];
      need[i] = d_pass.part[i] & ~fit[i];
      group_size[i] = {3'd0, d_pass.part[i]};
      for (int j = 0; j < LANES; j++) begin
        if (j < i) begin
          group_size[i] = group_size[i] + {3'd0, d_pass.beat.same[i][j] & d_pass.part[j] & d_pass.part[i]};
        end else if (j > i) begin
          group_size[i] = group_size[i] + {3'd0, d_pass.beat.same[j][i] & d_pass.part[j] & d_pass.part[i]};
        end
      end
      size_sum[i] = plain_count[i] + {1'b0, group_size[i]};
    end
    first_need = need & (~need + 8'd1);
  end

  // Per entry: lanes joining, and whether the entry fills or runs over. The entries opened by
  // the two beats ahead hold at most sixteen lanes, so this beat can neither fill them nor run
  // them over.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (forward_entry[e]) begin
        joined[e] = (forward_lanes != 4'd0) & forward_open;
        total[e] = count_now[e] + {2'd0, forward_lanes};
        fill[e] = 1'b0;
        overflow[e] = 1'b0;
      end else if (second_entry[e]) begin
        joined[e] = (second_lanes != 4'd0) & second_open;
        total[e] = count_now[e] + {2'd0, second_lanes};
        fill[e] = 1'b0;
        overflow[e] = 1'b0;
      end else begin
        joined[e] = (d_entry_lanes[e] != 4'd0) & open_now[e];
        total[e] = count[e] + {2'd0, d_entry_lanes[e]};
        fill[e] = joined[e] & total[e][5];
        overflow[e] = joined[e] & (total[e] > 6'd32);
      end
    end
  end

  assign any_need = (|(d_pass.part & ~hit)) | (|overflow);

  // With fewer free entries than keys in the beat, an opening could find none and close the
  // fullest entry, which later lanes may hit. Such a beat goes lane by lane to keep the lane
  // order exact.
  assign unsafe = (d_groups > 4'd1) & ({2'd0, d_groups} > free_count);
  assign can_open = free_count != 6'd0;
  assign commit = assigning & ~unsafe;
  assign opened = commit & any_need & can_open;
  assign no_room = commit & any_need & ~can_open;

  // slice of an opening, the first from the source's pointer with a free entry
  always_comb begin
    for (int s = 0; s < SLICES; s++) begin
      slice_free[s] = |free_now[s * SLICE_ENTRIES +: SLICE_ENTRIES];
    end
    chosen_slice = pointer[d_pass.beat.source];
    for (int k = SLICES - 1; k >= 0; k--) begin
      if (slice_free[2'(pointer[d_pass.beat.source] + 2'(k))]) begin
        chosen_slice = 2'(pointer[d_pass.beat.source] + 2'(k));
      end
    end
    chosen_slot = '0;
    for (int k = SLICE_ENTRIES - 1; k >= 0; k--) begin
      if (free_now[{chosen_slice, 3'(k)}]) begin
        chosen_slot = 3'(k);
      end
    end
    new_entry = {chosen_slice, chosen_slot};
  end

  // counts
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (clear) begin
        count[e] <= '0;
      end else if (commit && joined[e]) begin
        count[e] <= total[e][5] ? 6'd32 : total[e];
      end else begin
        count[e] <= count_now[e];
      end
    end
  end

  // idle counts: cycles since the last join or the opening, saturating, set
  // to 1 by either and compared with the present IDLE_LIMIT in every cycle, so
  // that a new limit acts on entries that are already open
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      reload[e] = (commit & joined[e]) | d2_open[e];
      idle_close[e] = open_now[e] & (idle_limit != 16'd0) & (idle_count[e] >= idle_limit) & ~reload[e];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (reload[e]) begin
        idle_count[e] <= 16'd1;
      end else if (open_now[e] && idle_count[e] != 16'hFFFF) begin
        idle_count[e] <= idle_count[e] + 16'd1;
      end
    end
  end

  // entry states
  assign release_take = release_valid & (state[release_entry] == NOT_HELD);

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (clear) begin
        state[e] <= NOT_HELD;
      end else if (open_now[e] && ((commit && fill[e]) || flush_now || idle_close[e] || evict_close[e])) begin
        state[e] <= CLOSED;
      end else if (d2_open[e]) begin
        state[e] <= OPEN;
      end else if (state[e] == NOT_HELD && release_valid && release_entry == 5'(e)) begin
        state[e] <= FREE;
      end else if (state[e] == CLOSED && done_valid && done_entry == 5'(e)) begin
        state[e] <= NOT_HELD;
      end
    end
  end

  // The count already leaves out an entry being opened, though it turns open a cycle later.
  always_ff @(posedge clk) begin
    if (clear) begin
      free_count <= '0;
    end else if (opened) begin
      free_count <= free_count + {5'd0, release_take} - 6'd1;
    end else begin
      free_count <= free_count + {5'd0, release_take};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (clear) begin
        pointer[s] <= 2'(s);
      end else if (opened && d_pass.beat.source == 2'(s)) begin
        pointer[s] <= chosen_slice + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      flush_pending <= 1'b0;
    end else begin
      flush_pending <= (flush_pending & ~flush_now) | flush;
    end
  end

  // keys of opened entries, written in the finishing stage
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (d2_open[e]) begin
        entry_key[e] <= d2_new_key;
      end
    end
  end

  // The beat loaded now was compared without the entry opened in this cycle. That entry is the
  // finishing stage's one-hot next cycle, and is kept from there while the beat waits.
  assign forward_entry = forward_fresh ? d2_open : forward_kept;

  always_ff @(posedge clk) begin
    if (clear) begin
      forward_fresh <= 1'b0;
      forward_kept <= '0;
      second_entry <= '0;
    end else begin
      forward_fresh <= d_load;
      forward_kept <= forward_entry;
      if (d_load) begin
        second_entry <= d2_open;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (d_load) begin
      forward_index <= new_entry;
      forward_lane <= first_need;
      second_index <= d2_new_entry;
      second_lane <= d2_first;
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      d2_valid <= 1'b0;
      d2_open <= '0;
      d2_source <= '0;
    end else begin
      d2_valid <= assigning;
      d2_open <= opened ? ENTRIES'(1) << new_entry : '0;
      for (int s = 0; s < SLICES; s++) begin
        d2_source[s] <= assigning & (d_pass.beat.source == 2'(s));
      end
    end
  end

  always_ff @(posedge clk) begin
    d2_need <= need;
    d2_first <= first_need;
    d2_fit <= fit & d_pass.part & {LANES{~unsafe}};
    d2_new_entry <= new_entry;
    d2_opened <= opened;
    d2_unsafe <= unsafe;
    d2_no_room <= no_room;
    d2_rank <= d_rank;
    d2_forward_hit <= forward_column;
    d2_second_hit <= second_column;
    d2_forward_count <= forward_count;
    d2_second_count <= second_count;
    for (int i = 0; i < LANES; i++) begin
      d2_position[i] <= plain_sum[i][4:0];
      d2_size_sum[i] <= size_sum[i];
      d2_hit_entry[i] <= hit_entry[i];
    end
  end

  // ------------------------------------------------------------------
  // Eviction keeps the open entries with the highest count, one count bit per cycle from the top,
  // and then closes the lowest numbered of them.

  assign evict_bit = (evict_step < 3'd5) ? 3'd4 - evict_step : 3'd0;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      evict_with_bit[e] = evict_candidates[e] & open_now[e] & |(count[e][4:0] & (5'd1 << evict_bit));
    end
    if (evict_with_bit != '0) begin
      evict_filtered = evict_with_bit;
    end else begin
      evict_filtered = evict_candidates & open_now;
    end
    evict_lowest = evict_candidates & open_now & (~(evict_candidates & open_now) + ENTRIES'(1));
    if (mode == EVICT && evict_step == 3'd5) begin
      evict_close = evict_lowest;
    end else begin
      evict_close = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (mode != EVICT) begin
      evict_candidates <= open_now;
    end else if (evict_step < 3'd5) begin
      evict_candidates <= evict_filtered;
    end
  end

  // ------------------------------------------------------------------
  // finishing stage, with the beat now in r_pass

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      d2_group[i] = d2_need[i] & (d2_first[i] | (|(d2_first & r_pass.beat.same[i])));
    end
    // The opening takes the lanes of its group, all of them after a miss and those past 32 after
    // a full entry. Either way that is the entry count plus the group size, mod 32.
    d2_new_key = '0;
    d2_new_count = '0;
    for (int j = 0; j < LANES; j++) begin
      if (d2_first[j]) begin
        d2_new_key = r_pass.beat.keys[j];
        d2_new_count = {1'b0, d2_size_sum[j]};
      end
    end
  end

  // A pass leaves lanes when its need lanes carry more than one key, when it could not open,
  // or when it ran nothing. This is worked out from pairs of lanes, since it stops the next
  // beat and must be early.
  always_comb begin
    d2_several = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      for (int j = 0; j < i; j++) begin
        d2_several = d2_several | (d2_need[i] & d2_need[j] & ~r_pass.beat.same[i][j]);
      end
    end
    d2_pending = d2_several | ((d2_need != '0) & ~d2_opened) | (r_pass.rest != '0) | d2_unsafe;
  end

  always_comb begin
    d2_assigned = d2_fit | (d2_group & {LANES{d2_opened}});
    if (d2_unsafe) begin
      d2_left = r_pass.part | r_pass.rest;
    end else begin
      d2_left = (d2_need & ~(d2_group & {LANES{d2_opened}})) | r_pass.rest;
    end
    // Lanes joining an entry opened by one of the two beats ahead get their place here, from
    // that entry's count as the assignment stage saw it.
    for (int i = 0; i < LANES; i++) begin
      if (d2_forward_hit[i]) begin
        d2_dest[i] = {d2_hit_entry[i], d2_forward_count + {2'd0, d2_rank[i]}};
      end else if (d2_second_hit[i]) begin
        d2_dest[i] = {d2_hit_entry[i], d2_second_count + {2'd0, d2_rank[i]}};
      end else if (d2_fit[i]) begin
        d2_dest[i] = {d2_hit_entry[i], d2_position[i]};
      end else begin
        d2_dest[i] = {d2_new_entry, d2_position[i]};
      end
    end
  end

  // Each pass answers for the lanes that it assigned. A beat that waits for a free entry must
  // not hold back the lanes already counted, or the entry closed for it could never complete.
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (clear) begin
        asg_valid[s] <= 1'b0;
      end else begin
        asg_valid[s] <= d2_source[s] & (d2_assigned != '0);
      end
      if (d2_source[s]) begin
        asg_slot[s] <= r_pass.beat.slot;
        asg_group[s] <= r_pass.beat.group;
        asg_mask[s] <= d2_assigned;
        asg_dest[s] <= d2_dest;
      end
    end
  end

  // ------------------------------------------------------------------
  // outputs

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      closed[e] = state[e] == CLOSED;
      lanes[e] = count[e];
    end
  end

  assign keys = entry_key;

  always_comb begin
    open_total = '0;
    not_held_total = '0;
    closed_total = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      open_total = open_total + {5'd0, state[e] == OPEN};
      not_held_total = not_held_total + {5'd0, state[e] == NOT_HELD};
      closed_total = closed_total + {5'd0, state[e] == CLOSED};
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      open_count <= '0;
      held_count <= '0;
    end else begin
      open_count <= open_total;
      held_count <= 6'(ENTRIES) - not_held_total;
    end
  end

  // Checks start once a whole reset has been seen.
  logic checks_armed;

  rpk_check_arm u_check_arm (
    .clk   (clk),
    .clear (clear),
    .armed (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed && !clear) begin
      assert (!(fifo_push && fifo_count - {2'd0, fifo_pop} == 3'(FIFO_DEPTH)))
        else $error("directory: beat FIFO overflow");
      assert ((d2_open & ~forward_entry) == '0)
        else $error("directory: entry opened ahead is not forwarded");
      assert (!d2_valid || d2_pending == (d2_left != '0))
        else $error("directory: lanes left and pending disagree");
      assert (free_count + {5'd0, d2_open != '0} == 6'(ENTRIES) - not_held_total - open_total - closed_total)
        else $error("directory: free count %0d out of step", free_count);
      assert (!(opened && !free_now[new_entry]))
        else $error("directory: opening of entry %0d, which is not free", new_entry);
      for (int e = 0; e < ENTRIES; e++) begin
        assert (count[e] <= 6'd32)
          else $error("directory: entry %0d over 32 lanes", e);
        for (int f = e + 1; f < ENTRIES; f++) begin
          assert (!(state[e] == OPEN && state[f] == OPEN && entry_key[e] == entry_key[f]))
            else $error("directory: entries %0d and %0d open with one key", e, f);
        end
      end
    end
  end

endmodule
