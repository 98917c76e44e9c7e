// Egress buffer of nine stage-2 beats: the head register, which drives out_* directly, and
// eight entries behind it. A beat from the stage-2 input goes straight into the head when
// nothing waits ahead of it, else into the entry at the write pointer. Each of the nine
// registers has its own clock gate. A credit goes back on tk_* one cycle after a beat is taken.
//
// Credit loop, counted in edges from a beat taken here at t until its entry is written again:
// tk register (t+1), top credit counter and permission register (t+2), slice permission
// register (t+3), grant (t+4), macro address latch (t+5), bank read data register (t+6),
// stage-1 register (t+7), top stage-2 register (t+8), egress entry (t+9). With nine credits
// and nine entries the loop sustains one beat per cycle, so no register may be added here.
module slice_egress
  import rpk_pkg::*;
(
  input  logic                       clk,
  input  logic                       clear,
  input  logic                       scan_en,

  // stage-2 input
  input  logic                       s2i_valid,
  input  logic [S2_BITS-1:0]         s2i_data,

  // egress port
  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [BEAT_BITS-1:0]       out_data,
  output logic [LANES-1:0]           out_lane_valid,
  output logic [3*LANES-1:0]         out_slot,
  output logic [2*LANES-1:0]         out_group,
  output logic [2*LANES-1:0]         out_record,

  // credit return
  output logic                       tk_valid,
  output logic [LANES-1:0]           tk_lane_valid,
  output logic [3*LANES-1:0]         tk_slot
);

  localparam int BUFFER_ENTRIES = EGRESS_BEATS - 1;
  localparam int POINTER_BITS = 3;

  logic                                       incoming;
  logic                                       head_free;
  logic                                       waiting;
  logic                                       from_entry;
  logic                                       direct;
  logic                                       to_entry;
  logic                                       head_fill;
  logic [POINTER_BITS-1:0]                    read_pointer;
  logic [POINTER_BITS-1:0]                    write_pointer;
  logic [POINTER_BITS:0]                      count;
  logic [BUFFER_ENTRIES-1:0]                  entry_clk;
  logic [BUFFER_ENTRIES-1:0][S2_BITS-1:0]     entry;
  logic                                       head_clk;
  logic [BEAT_BITS-1:0]                       head_data;
  logic [LANES-1:0][POS_META_BITS-1:0]        head_meta;
  logic [S2_BITS-1:0]                         head_next;
  logic                                       taken;

  assign incoming = s2i_valid & ~clear;
  assign head_free = ~out_valid | out_ready;
  assign waiting = count != '0;
  assign from_entry = head_free & waiting;
  assign direct = head_free & ~waiting & incoming;
  assign to_entry = incoming & ~direct;
  assign head_fill = from_entry | direct;

  // An entry is written whenever a beat comes in, also when the beat goes straight to the
  // head. The write pointer then stays, so the next beat overwrites that copy.
  for (genvar i = 0; i < BUFFER_ENTRIES; i++) begin : g_entry
    logic [S2_BITS-1:0] stored;

    rpk_clock_gate u_gate (
      .clk        (clk),
      .enable     (incoming & (write_pointer == POINTER_BITS'(i))),
      .test_enable(scan_en),
      .clk_gated  (entry_clk[i])
    );

    always_ff @(posedge entry_clk[i]) begin
      stored <= s2i_data;
    end

    assign entry[i] = stored;
  end

  // head register
  assign head_next = waiting ? entry[read_pointer] : s2i_data;

  rpk_clock_gate u_head_gate (
    .clk        (clk),
    .enable     (head_free),
    .test_enable(scan_en),
    .clk_gated  (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= head_next[BEAT_BITS-1:0];
    head_meta <= head_fill ? head_next[S2_BITS-1:BEAT_BITS] : '0;
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      out_valid <= 1'b0;
      read_pointer <= '0;
      write_pointer <= '0;
      count <= '0;
    end else begin
      if (head_free) begin
        out_valid <= head_fill;
      end
      if (from_entry) begin
        read_pointer <= read_pointer + POINTER_BITS'(1);
      end
      if (to_entry) begin
        write_pointer <= write_pointer + POINTER_BITS'(1);
      end
      count <= count + (POINTER_BITS+1)'(to_entry) - (POINTER_BITS+1)'(from_entry);
    end
  end

  assign out_data = head_data;

  for (genvar k = 0; k < LANES; k++) begin : g_position
    assign out_lane_valid[k] = head_meta[k][7];
    assign out_slot[3*k +: 3] = head_meta[k][6:4];
    assign out_group[2*k +: 2] = head_meta[k][3:2];
    assign out_record[2*k +: 2] = head_meta[k][1:0];
  end

  // credit return
  assign taken = out_valid & out_ready;

  always_ff @(posedge clk) begin
    if (clear) begin
      tk_valid <= 1'b0;
      tk_lane_valid <= '0;
      tk_slot <= '0;
    end else begin
      tk_valid <= taken;
      tk_lane_valid <= taken ? out_lane_valid : '0;
      tk_slot <= taken ? out_slot : '0;
    end
  end

  // Checks

  logic checks_armed;

  rpk_check_arm u_check_arm (
    .clk   (clk),
    .clear (clear),
    .armed (checks_armed)
  );

  // the credits keep the buffer from overflowing
  assert property (@(posedge clk) disable iff (!checks_armed || clear !== 1'b0) incoming |-> (count < (POINTER_BITS+1)'(BUFFER_ENTRIES)) || head_free);

endmodule
