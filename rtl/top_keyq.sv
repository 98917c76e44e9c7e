// Key queue of one source slice. Keys go to the single-port macro through a four-beat write
// buffer, and the tags to a 32-entry flop FIFO whose index is also the macro address. A read
// takes the macro port first, unless the buffer is full, and the buffer drains on the other
// cycles. Only beats already in the macro are offered to the directory.
module top_keyq
  import rpk_pkg::*;
(
  input  logic                           clk,
  input  logic                           clear,

  // key beats, straight from the slice output register
  input  logic                           key_valid,
  input  logic [LANES*KEY_BITS-1:0]      key_keys,
  input  logic [LANES-1:0]               key_mask,
  input  logic [2:0]                     key_slot,
  input  logic [1:0]                     key_group,

  // directory, with the count of beats in the macro
  output logic [5:0]                     count,
  input  logic                           read_request,
  output logic                           read_valid,
  output logic [LANES*KEY_BITS-1:0]      read_keys,
  output logic [LANES-1:0]               read_mask,
  output logic [2:0]                     read_slot,
  output logic [1:0]                     read_group,

  // MBIST
  input  logic                           bist_active,
  input  logic                           bist_enable,
  input  logic                           bist_write,
  input  logic [7:0]                     bist_address,
  input  logic                           bist_pattern,
  input  logic                           bist_compare,
  input  logic                           bist_expect,
  output logic                           bist_fail
);

  localparam int DEPTH = 32;
  localparam int BUFFER = 4;
  localparam int TAG_BITS = LANES + 5;

  logic [DEPTH-1:0][TAG_BITS-1:0]        tags;
  logic [BUFFER-1:0][LANES*KEY_BITS-1:0] buffer;
  logic [4:0]                            write_pointer;
  logic [4:0]                            read_pointer;
  logic [2:0]                            buffered;
  logic [4:0]                            drain_pointer;

  logic                                  push;
  logic                                  buffer_full;
  logic                                  read_done;
  logic                                  drain;

  logic                                  macro_enable;
  logic                                  macro_write;
  logic [7:0]                            macro_address;
  logic [LANES*KEY_BITS-1:0]             macro_read_data;

  logic                                  stage_valid;
  logic [TAG_BITS-1:0]                   stage_tag;
  logic [TAG_BITS-1:0]                   read_tag;
  logic [LANES*KEY_BITS-1:0]             expected;
  logic [LANES-1:0]                      mismatch;

  // port arbitration
  // During MBIST the directory reads nothing and the slices send nothing; whatever the
  // pointers do then is cleared at its end.
  assign push = key_valid;
  assign buffer_full = buffered[2];
  assign read_done = read_request & ~buffer_full;
  assign drain = ~read_done & (buffered != 3'd0);

  assign macro_enable = read_done | drain;
  assign macro_write = drain;
  assign macro_address = read_done ? {3'd0, read_pointer} : {3'd0, drain_pointer};

  rpk_keyram u_ram (
    .clk           (clk),
    .enable        (macro_enable),
    .write         (macro_write),
    .address       (macro_address),
    .write_data    (buffer[drain_pointer[1:0]]),
    .bist_active   (bist_active),
    .bist_enable   (bist_enable),
    .bist_write    (bist_write),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .read_data     (macro_read_data)
  );

  // pointers and fill
  always_ff @(posedge clk) begin
    if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      drain_pointer <= '0;
      count <= '0;
      buffered <= '0;
    end else begin
      write_pointer <= write_pointer + {4'd0, push};
      read_pointer <= read_pointer + {4'd0, read_done};
      drain_pointer <= drain_pointer + {4'd0, drain};
      count <= count + {5'd0, drain} - {5'd0, read_done};
      buffered <= buffered + {2'd0, push} - {2'd0, drain};
    end
  end

  // A full buffer always drains, and a beat arriving then takes the slot being drained.
  always_ff @(posedge clk) begin
    if (push) begin
      buffer[write_pointer[1:0]] <= key_keys;
      tags[write_pointer] <= {key_mask, key_slot, key_group};
    end
  end

  // read pipeline, from the port edge to the read data register
  always_ff @(posedge clk) begin
    if (clear) begin
      stage_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      stage_valid <= read_done;
      read_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_tag <= tags[read_pointer];
    read_tag <= stage_tag;
  end

  // first functional register after the macro
  always_ff @(posedge clk) begin
    read_keys <= macro_read_data;
  end

  assign read_mask = read_tag[TAG_BITS-1:5];
  assign read_slot = read_tag[4:2];
  assign read_group = read_tag[1:0];

  // collar comparator on the read data register, by key and then for the word
  assign expected = {64{~bist_expect, bist_expect}};

  always_ff @(posedge clk) begin
    if (clear) begin
      mismatch <= '0;
      bist_fail <= 1'b0;
    end else begin
      for (int k = 0; k < LANES; k++) begin
        mismatch[k] <= bist_compare & (read_keys[KEY_BITS * k +: KEY_BITS] != expected[KEY_BITS * k +: KEY_BITS]);
      end
      if (mismatch != '0) begin
        bist_fail <= 1'b1;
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
      assert (!(push && write_pointer - read_pointer == 5'd0 && (count != 6'd0 || buffered != 3'd0)))
        else $error("key queue: tag FIFO overflow");
      assert (!(push && buffered == 3'd4 && !drain))
        else $error("key queue: write buffer overflow");
      assert (!(read_request && count == 6'd0))
        else $error("key queue: read of an empty queue");
    end
  end

endmodule
