// MBIST controller of the slice. On the rise of bist_run it runs March C- over the 128 words
// of every bank at once, one operation per cycle, with a checkerboard background that also
// alternates between words: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0).
// The banks compare their own read data, so we only pass them the expected pattern two cycles
// after each read. bist_done rises once the last compare has landed and stays high until
// bist_run falls.
module slice_bist (
  input  logic       clk,
  input  logic       reset,
  input  logic       bist_run,

  output logic       bist_active,
  output logic       bist_start,
  output logic       bist_read,
  output logic       bist_write,
  output logic [6:0] bist_address,
  output logic       bist_write_pattern,
  output logic       bist_compare,
  output logic       bist_expect_pattern,
  output logic       bist_done
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic       draining;
  logic       drain_count;
  logic [2:0] element;
  logic       second;
  logic       has_read;
  logic       has_write;
  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       next_descending;
  logic       address_done;
  logic       last_address;
  logic       compare_pipe;
  logic       expect_pipe;

  // element table
  assign has_read = element != 3'd0;
  assign has_write = element != LAST_ELEMENT;
  assign descending = (element == 3'd3) | (element == 3'd4);
  assign read_value = (element == 3'd2) | (element == 3'd4);
  assign write_value = (element == 3'd1) | (element == 3'd3);
  assign next_descending = (element == 3'd2) | (element == 3'd3);

  // operation of this cycle
  assign bist_active = running;
  assign bist_read = running & has_read & ~second;
  assign bist_write = running & has_write & (second | ~has_read);
  assign bist_write_pattern = write_value ^ bist_address[0];
  assign bist_start = bist_run & ~running & ~draining & ~bist_done;

  assign address_done = ~(has_read & has_write) | second;
  assign last_address = descending ? (bist_address == 7'd0) : (bist_address == 7'd127);

  // sequencer
  always_ff @(posedge clk) begin
    if (reset | ~bist_run) begin
      running <= 1'b0;
      draining <= 1'b0;
      drain_count <= 1'b0;
      bist_done <= 1'b0;
      element <= 3'd0;
      second <= 1'b0;
      bist_address <= 7'd0;
    end else if (bist_start) begin
      running <= 1'b1;
      element <= 3'd0;
      second <= 1'b0;
      bist_address <= 7'd0;
    end else if (running) begin
      if (!address_done) begin
        second <= 1'b1;
      end else begin
        second <= 1'b0;
        if (!last_address) begin
          bist_address <= descending ? bist_address - 7'd1 : bist_address + 7'd1;
        end else if (element == LAST_ELEMENT) begin
          running <= 1'b0;
          draining <= 1'b1;
          drain_count <= 1'b0;
        end else begin
          element <= element + 3'd1;
          bist_address <= next_descending ? 7'd127 : 7'd0;
        end
      end
    end else if (draining) begin
      drain_count <= 1'b1;
      if (drain_count) begin
        draining <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  // compare pipeline, in step with the bank read data register
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_pipe <= 1'b0;
      bist_compare <= 1'b0;
    end else begin
      compare_pipe <= bist_read;
      bist_compare <= compare_pipe;
    end
  end

  always_ff @(posedge clk) begin
    expect_pipe <= read_value ^ bist_address[0];
    bist_expect_pattern <= expect_pipe;
  end

endmodule
