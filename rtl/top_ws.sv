// Warp scheduler interface. Releases and flushes are registered and passed to the directory,
// records taken at each egress are counted per entry, and a closed entry whose count reaches
// four times its lanes is reported on ws_done. Completions are numbered by the cycle in which
// they were found, and the oldest number is reported first.
module top_ws
  import rpk_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 clear,
  input  logic                                 hold,

  // warp scheduler port
  input  logic                                 ws_rel_valid,
  output logic                                 ws_rel_ready,
  input  logic [4:0]                           ws_rel_entry,
  input  logic                                 ws_flush_valid,
  output logic                                 ws_flush_ready,
  output logic                                 ws_done_valid,
  input  logic                                 ws_done_ready,
  output logic [4:0]                           ws_done_entry,
  output logic [KEY_BITS-1:0]                  ws_done_key,
  output logic [5:0]                           ws_done_count,
  output logic                                 ws_drop_valid,
  input  logic                                 ws_drop_ready,

  // directory
  output logic                                 release_valid,
  output logic [4:0]                           release_entry,
  output logic                                 flush,
  output logic                                 done_valid,
  output logic [4:0]                           done_entry,
  input  logic [ENTRIES-1:0]                   closed,
  input  logic [ENTRIES-1:0][5:0]              lanes,
  input  logic [ENTRIES-1:0][KEY_BITS-1:0]     keys,

  // records taken at each egress, straight from the slice
  input  logic [SLICES-1:0]                    tk_valid,
  input  logic [SLICES-1:0][LANES-1:0]         tk_lane_valid,
  input  logic [SLICES-1:0][LANES*3-1:0]       tk_slot,

  output logic [31:0]                          completed
);

  localparam int SLICE_ENTRIES = ENTRIES / SLICES;

  logic                                        drop_due;
  logic                                        done_take;
  logic                                        taken_report;
  logic [4:0]                                  taken_entry;
  logic [SLICES-1:0]                           taken_valid;
  logic [SLICES-1:0][LANES-1:0]                taken_lanes;
  logic [SLICES-1:0][LANES-1:0][2:0]           taken_slot;
  logic [ENTRIES-1:0][3:0]                     taken_now;
  logic [ENTRIES-1:0][3:0]                     taken_add;
  logic [ENTRIES-1:0][7:0]                     taken;
  logic [ENTRIES-1:0]                          found;
  logic [ENTRIES-1:0]                          complete;
  logic [ENTRIES-1:0]                          waiting;
  logic [ENTRIES-1:0][5:0]                     number;
  logic [5:0]                                  next_number;
  logic [5:0]                                  oldest;
  logic [ENTRIES-1:0]                          oldest_waiting;
  logic [ENTRIES-1:0]                          report;
  logic [4:0]                                  report_entry;
  logic                                        candidate_valid;
  logic [4:0]                                  candidate_entry;
  logic                                        pick;
  logic                                        load;

  // port registers
  always_ff @(posedge clk) begin
    if (clear) begin
      ws_rel_ready <= 1'b0;
      ws_flush_ready <= 1'b0;
      release_valid <= 1'b0;
      flush <= 1'b0;
    end else begin
      ws_rel_ready <= ~hold;
      ws_flush_ready <= ~hold;
      release_valid <= ws_rel_valid & ws_rel_ready;
      flush <= ws_flush_valid & ws_flush_ready;
    end
    release_entry <= ws_rel_entry;
  end

  // A drop falls only when taken or by the core reset. Every clear leaves one due, offered once
  // the clear has ended and MBIST is over; one still offered then stands for it.
  always_ff @(posedge clk) begin
    if (reset) begin
      ws_drop_valid <= 1'b0;
      drop_due <= 1'b1;
    end else begin
      if (clear) begin
        drop_due <= 1'b1;
      end else if (!hold) begin
        drop_due <= 1'b0;
      end
      if (!clear && !hold && drop_due && !ws_drop_valid) begin
        ws_drop_valid <= 1'b1;
      end else if (ws_drop_ready) begin
        ws_drop_valid <= 1'b0;
      end
    end
  end

  // records taken, per entry
  always_ff @(posedge clk) begin
    if (clear) begin
      taken_valid <= '0;
    end else begin
      taken_valid <= tk_valid;
    end
    taken_lanes <= tk_lane_valid;
    taken_slot <= tk_slot;
  end

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      taken_now[e] = '0;
      for (int k = 0; k < LANES; k++) begin
        if (taken_valid[e / SLICE_ENTRIES] && taken_lanes[e / SLICE_ENTRIES][k] &&
            taken_slot[e / SLICE_ENTRIES][k] == 3'(e % SLICE_ENTRIES)) begin
          taken_now[e] = taken_now[e] + 4'd1;
        end
      end
    end
  end

  // counted per entry in one cycle, added in the next
  always_ff @(posedge clk) begin
    if (clear) begin
      taken_add <= '0;
    end else begin
      taken_add <= taken_now;
    end
  end

  // A report taken on the port acts here one edge later, so that ws_done_ready only reaches
  // the valid register.
  assign done_take = ws_done_valid & ws_done_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      taken_report <= 1'b0;
    end else begin
      taken_report <= done_take;
    end
    taken_entry <= ws_done_entry;
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (clear || (taken_report && taken_entry == 5'(e))) begin
        taken[e] <= '0;
      end else begin
        taken[e] <= taken[e] + {4'd0, taken_add[e]};
      end
    end
  end

  // completion, numbered by the cycle it was found
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      complete[e] = closed[e] & ~found[e] & (taken[e] == {lanes[e], 2'b00});
      oldest_waiting[e] = waiting[e] & (number[e] == oldest);
    end
    report = oldest_waiting & (~oldest_waiting + ENTRIES'(1));
    report_entry = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (report[e]) begin
        report_entry = 5'(e);
      end
    end
  end

  // The oldest completion is picked into a register first, and the port is loaded from there.
  assign load = candidate_valid & ~ws_done_valid;
  assign pick = (~candidate_valid | load) & (report != '0);

  always_ff @(posedge clk) begin
    if (clear) begin
      candidate_valid <= 1'b0;
    end else if (pick) begin
      candidate_valid <= 1'b1;
    end else if (load) begin
      candidate_valid <= 1'b0;
    end
    if (pick) begin
      candidate_entry <= report_entry;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (clear || (taken_report && taken_entry == 5'(e))) begin
        found[e] <= 1'b0;
        waiting[e] <= 1'b0;
      end else if (complete[e]) begin
        found[e] <= 1'b1;
        waiting[e] <= 1'b1;
        number[e] <= next_number;
      end else if (pick && report[e]) begin
        waiting[e] <= 1'b0;
      end
    end
  end

  // The oldest number moves on once no entry waits with it.
  always_ff @(posedge clk) begin
    if (clear) begin
      next_number <= '0;
      oldest <= '0;
    end else begin
      if (complete != '0) begin
        next_number <= next_number + 6'd1;
      end
      if (oldest_waiting == '0 && oldest != next_number) begin
        oldest <= oldest + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      ws_done_valid <= 1'b0;
    end else if (load) begin
      ws_done_valid <= 1'b1;
    end else if (ws_done_ready) begin
      ws_done_valid <= 1'b0;
    end
    if (load) begin
      ws_done_entry <= candidate_entry;
      ws_done_key <= keys[candidate_entry];
      ws_done_count <= lanes[candidate_entry];
    end
  end

  assign done_valid = taken_report;
  assign done_entry = taken_entry;

  // Every report taken at the port is counted, also one taken on the edge at which MBIST's
  // clear acts, so the register that carries it to the counter is cleared by the core reset only.
  logic counted_report;

  always_ff @(posedge clk) begin
    if (reset) begin
      counted_report <= 1'b0;
      completed <= '0;
    end else begin
      counted_report <= done_take;
      if (counted_report) begin
        completed <= completed + 32'd1;
      end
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
      for (int e = 0; e < ENTRIES; e++) begin
        assert (!closed[e] || taken[e] <= {lanes[e], 2'b00})
          else $error("warp scheduler port: more records taken than entry %0d holds", e);
      end
    end
  end

endmodule
