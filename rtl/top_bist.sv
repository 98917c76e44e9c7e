// Top MBIST controller. A start raises bist_run to the slices and runs March C- on the four key
// queues at once, one operation per cycle with a checkerboard background that also alternates
// between words. When the queues are done and every slice reports bist_done, the 36 results are
// kept, bist_run falls and the top datapath is cleared again.
module top_bist
  import rpk_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        start,

  output logic                        busy,
  output logic                        clear_start,
  output logic                        clear_end,

  // slices
  output logic                        bist_run,
  input  logic [SLICES-1:0]           slice_done,
  input  logic [SLICES-1:0][7:0]      slice_fail,

  // key queue collars, shared by the four queues
  output logic                        queue_active,
  output logic                        queue_enable,
  output logic                        queue_write,
  output logic [7:0]                  queue_address,
  output logic                        queue_pattern,
  output logic                        queue_compare,
  output logic                        queue_expect,
  input  logic [SLICES-1:0]           queue_fail,

  // results
  output logic                        running,
  output logic                        done,
  output logic                        failed,
  output logic [31:0]                 fail_banks,
  output logic [SLICES-1:0]           fail_queues
);

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       marching;
  logic       draining;
  logic [2:0] drain_count;
  logic       finishing;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;
  logic       descending;
  logic       read_value;
  logic       write_value;
  logic       op_read;
  logic       op_value;
  logic       last_address;
  logic       compare_delay;
  logic       expect_delay;

  // March C-: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  always_comb begin
    descending = (element == 3'd3) | (element == 3'd4);
    read_value = (element == 3'd2) | (element == 3'd4);
    write_value = (element == 3'd1) | (element == 3'd3);
    if (element == 3'd0) begin
      op_read = 1'b0;
      op_value = 1'b0;
    end else if (!second) begin
      op_read = 1'b1;
      op_value = read_value;
    end else begin
      op_read = 1'b0;
      op_value = write_value;
    end
    last_address = descending ? (address == 8'd0) : (address == 8'hFF);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      busy <= 1'b0;
      bist_run <= 1'b0;
      marching <= 1'b0;
      draining <= 1'b0;
      finishing <= 1'b0;
      clear_start <= 1'b0;
      clear_end <= 1'b0;
      queue_active <= 1'b0;
      queue_enable <= 1'b0;
      done <= 1'b0;
    end else begin
      clear_start <= start & ~running;
      clear_end <= 1'b0;
      queue_enable <= 1'b0;

      if (start && !running) begin
        running <= 1'b1;
        busy <= 1'b1;
        bist_run <= 1'b1;
        marching <= 1'b1;
        queue_active <= 1'b1;
        done <= 1'b0;
        element <= '0;
        second <= 1'b0;
        address <= '0;
      end

      // one operation per cycle
      if (marching) begin
        queue_enable <= 1'b1;
        queue_write <= ~op_read;
        queue_address <= address;
        queue_pattern <= op_value ^ address[0];
        if (element == 3'd0 || element == LAST_ELEMENT || second) begin
          second <= 1'b0;
          if (last_address) begin
            element <= element + 3'd1;
            address <= (element == 3'd2 || element == 3'd3) ? 8'hFF : 8'd0;
            if (element == LAST_ELEMENT) begin
              marching <= 1'b0;
              draining <= 1'b1;
              drain_count <= '0;
            end
          end else begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end else begin
          second <= 1'b1;
        end
      end

      // let the last compares land in the fail bits, five edges after the read
      if (draining) begin
        drain_count <= drain_count + 3'd1;
        if (drain_count == 3'd5) begin
          draining <= 1'b0;
          finishing <= 1'b1;
        end
      end

      if (finishing && slice_done == '1) begin
        finishing <= 1'b0;
        running <= 1'b0;
        bist_run <= 1'b0;
        queue_active <= 1'b0;
        done <= 1'b1;
        clear_end <= 1'b1;
      end

      // The datapath stays held one cycle past the end, until the slices have left MBIST.
      if (clear_end) begin
        busy <= 1'b0;
      end
    end
  end

  // compare two edges after the read, on the queue's read data register
  always_ff @(posedge clk) begin
    if (reset) begin
      compare_delay <= 1'b0;
      queue_compare <= 1'b0;
    end else begin
      compare_delay <= queue_enable & ~queue_write;
      queue_compare <= compare_delay;
    end
    expect_delay <= queue_pattern;
    queue_expect <= expect_delay;
  end

  // results
  always_ff @(posedge clk) begin
    if (reset || (start && !running)) begin
      fail_banks <= '0;
      fail_queues <= '0;
      failed <= 1'b0;
    end else if (finishing && slice_done == '1) begin
      for (int s = 0; s < SLICES; s++) begin
        fail_banks[8 * s +: 8] <= slice_fail[s];
      end
      fail_queues <= queue_fail;
      failed <= (|slice_fail) | (|queue_fail);
    end
  end

endmodule
