// Stage-2 rotation. Each cycle source s is paired with destination (s + phase) mod 4 and gets a
// send permission if that destination has a credit. The beat sent under it reaches the stage-2
// register S2_DEPTH edges later, when the phase has moved on by S2_DEPTH, so destination d then
// takes source (d - phase + S2_DEPTH) mod 4. Credits come back with empty beats here and with
// tk_valid from the destination slice.
//
// Credit loop, edge by edge, from a beat leaving an egress buffer entry to the next beat written
// into it (nine edges, EGRESS_BEATS):
//   t    beat taken from the egress buffer by the processing block   (slice)
//   t+1  tk register                                                   (slice)
//   t+2  credit counter and permission register, both fed by tk_valid  (top, here)
//   t+3  slice permission register                                     (slice)
//   t+4  grant register                                                (slice)
//   t+5  bank address latch                                            (slice)
//   t+6  bank read data register                                       (slice)
//   t+7  stage-1 register, driving s2o_*                               (slice)
//   t+8  stage-2 register                                              (top, here)
//   t+9  egress buffer entry, written straight from s2i_*              (slice)
module top_xbar
  import rpk_pkg::*;
(
  input  logic                            clk,
  input  logic                            clear,
  input  logic                            hold,

  input  logic [SLICES-1:0]               tk_valid,

  output logic [SLICES-1:0]               perm_valid,
  output logic [SLICES-1:0][1:0]          perm_dest,

  input  logic [SLICES-1:0]               s2o_sent,
  input  logic [SLICES-1:0][1:0]          s2o_dest,
  input  logic [SLICES-1:0][S2_BITS-1:0]  s2o_data,

  output logic [SLICES-1:0]               s2i_valid,
  output logic [SLICES-1:0][S2_BITS-1:0]  s2i_data
);

  localparam int CREDIT_BITS = 4;
  localparam logic [1:0] S2_OFFSET = 2'(S2_DEPTH);

  logic [1:0]                             phase;
  logic [SLICES-1:0][CREDIT_BITS-1:0]     credit;
  logic [SLICES-1:0]                      arrived;
  logic [SLICES-1:0]                      returned;
  logic [SLICES-1:0]                      available;
  logic [SLICES-1:0]                      grant;

  // permissions in flight, by source, from the permission register onwards
  logic [S2_DEPTH-2:0][SLICES-1:0]        due_history;
  logic [SLICES-1:0][1:0]                 source_of;
  logic [SLICES-1:0][SLICES-1:0]          select;
  logic [SLICES-1:0]                      due;
  logic [SLICES-1:0][LANES-1:0]           incoming_valid;
  logic [SLICES-1:0][S2_BITS-1:0]         incoming_data;

  always_ff @(posedge clk) begin
    if (clear) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // An empty beat in the stage-2 register gives its credit back on the next edge.
  assign returned = arrived & ~s2i_valid;

  // permission for the source paired with each destination
  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      available[d] = (credit[d] != '0) | tk_valid[d] | returned[d];
      grant[d] = available[d] & ~hold;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < SLICES; d++) begin
      if (clear) begin
        credit[d] <= CREDIT_BITS'(EGRESS_BEATS);
      end else begin
        credit[d] <= credit[d] - {3'd0, grant[d]} + {3'd0, tk_valid[d]} + {3'd0, returned[d]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLICES; s++) begin
      if (clear) begin
        perm_valid[s] <= 1'b0;
      end else begin
        perm_valid[s] <= grant[2'(s + phase)];
      end
      perm_dest[s] <= 2'(s + phase);
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      due_history <= '0;
    end else begin
      due_history <= {due_history[S2_DEPTH-3:0], perm_valid};
    end
  end

  // Stage-2 mux, one register per destination. Its one-hot select is registered a cycle ahead
  // from the next phase, because it fans out to every bit of the four beats.
  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      source_of[d] = 2'(d) - phase + S2_OFFSET;
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < SLICES; d++) begin
      for (int s = 0; s < SLICES; s++) begin
        if (clear) begin
          select[d][s] <= 2'(s) == 2'(d) + S2_OFFSET;
        end else begin
          select[d][s] <= 2'(s) == 2'(2'(d) - phase - 2'd1 + S2_OFFSET);
        end
      end
    end
  end

  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      due[d] = |(due_history[S2_DEPTH-2] & select[d]);
      incoming_data[d] = '0;
      for (int s = 0; s < SLICES; s++) begin
        incoming_data[d] = incoming_data[d] | ({S2_BITS{select[d][s]}} & s2o_data[s]);
      end
      for (int k = 0; k < LANES; k++) begin
        incoming_valid[d][k] = incoming_data[d][BEAT_BITS + POS_META_BITS * k + POS_META_BITS - 1];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < SLICES; d++) begin
      if (clear) begin
        arrived[d] <= 1'b0;
        s2i_valid[d] <= 1'b0;
      end else begin
        arrived[d] <= due[d];
        s2i_valid[d] <= due[d] & (|incoming_valid[d]);
      end
      s2i_data[d] <= incoming_data[d];
    end
  end

  // ------------------------------------------------------------------
  // Checks are off during MBIST, because the slices drop what they hold then.

  logic [SLICES-1:0][CREDIT_BITS-1:0] in_flight;
  logic [SLICES-1:0][CREDIT_BITS-1:0] outstanding;

  always_comb begin
    for (int d = 0; d < SLICES; d++) begin
      in_flight[d] = '0;
      for (int s = 0; s < SLICES; s++) begin
        if (perm_valid[s] && perm_dest[s] == 2'(d)) begin
          in_flight[d] = in_flight[d] + 4'd1;
        end
      end
      for (int k = 0; k < S2_DEPTH - 1; k++) begin
        in_flight[d] = in_flight[d] + {3'd0, due_history[k][2'(2'(d) - phase + 2'(k + 2))]};
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int d = 0; d < SLICES; d++) begin
      if (clear) begin
        outstanding[d] <= '0;
      end else begin
        outstanding[d] <= outstanding[d] + {3'd0, s2i_valid[d]} - {3'd0, tk_valid[d]};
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
    if (checks_armed && !clear && !hold) begin
      for (int d = 0; d < SLICES; d++) begin
        assert (select[d] == SLICES'(1) << source_of[d])
          else $error("stage 2: select of destination %0d out of step with the phase", d);
        assert (credit[d] <= CREDIT_BITS'(EGRESS_BEATS))
          else $error("stage 2: credit above %0d at destination %0d", EGRESS_BEATS, d);
        assert (!(grant[d] && credit[d] == '0 && !tk_valid[d] && !returned[d]))
          else $error("stage 2: permission without credit at destination %0d", d);
        assert (!due[d] || (s2o_sent[source_of[d]] && s2o_dest[source_of[d]] == 2'(d)))
          else $error("stage 2: beat for destination %0d missing or misrouted", d);
        assert (5'(credit[d]) + 5'(in_flight[d]) + 5'(arrived[d]) + 5'(outstanding[d]) == 5'(EGRESS_BEATS))
          else $error("stage 2: credits not conserved at destination %0d", d);
      end
      for (int s = 0; s < SLICES; s++) begin
        assert (!s2o_sent[s] || due[2'(2'(s) + phase - S2_OFFSET)])
          else $error("stage 2: beat from source %0d without a permission", s);
      end
    end
  end

endmodule
