// AXI4-Lite slave on axi_clk with the register map of the interface. Reads and writes are
// handled apart, and core-side values are read directly, since the two clocks are synchronous. A
// write that must act on the core side raises a level request, which the core side acts on once
// and answers with a level acknowledge. A reset of either side only drops its own level, so
// neither reset can make a request.
module top_axil (
  input  logic         axi_clk,
  input  logic         axi_reset,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // core side
  input  logic         clk,
  input  logic         core_reset,
  input  logic [5:0]   open_count,
  input  logic [5:0]   held_count,
  input  logic         mbist_running,
  input  logic         mbist_done,
  input  logic         mbist_failed,
  input  logic [31:0]  mbist_fail_banks,
  input  logic [3:0]   mbist_fail_queues,
  input  logic [31:0]  completed,
  input  logic [7:0]   layout_revision,
  output logic [15:0]  idle_limit,
  output logic         flush_pulse,
  output logic         start_pulse
);

  localparam logic [23:0] BLOCK_ID = 24'h52504B;
  localparam logic [15:0] IDLE_DEFAULT = 16'h0100;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // word offsets
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONTROL = 10'h001;
  localparam logic [9:0] IDLE_LIMIT = 10'h002;
  localparam logic [9:0] STATUS = 10'h003;
  localparam logic [9:0] MBIST_CONTROL = 10'h004;
  localparam logic [9:0] MBIST_STATUS = 10'h005;
  localparam logic [9:0] MBIST_FAIL_BANKS = 10'h006;
  localparam logic [9:0] MBIST_FAIL_QUEUES = 10'h007;
  localparam logic [9:0] COMPLETED = 10'h008;

  logic        write_address_held;
  logic        write_data_held;
  logic [9:0]  write_word;
  logic [15:0] write_data;
  logic [1:0]  write_strobe;
  logic        write_waiting;
  logic        write_core_side;
  logic        write_mapped;
  logic        write_pulse;
  logic        request;
  logic        request_start;
  logic        acknowledge;

  logic        read_address_held;
  logic [9:0]  read_word;
  logic        read_core_side;
  logic        read_mapped;
  logic [31:0] read_value;
  logic        unused_bits;

  // Only bits 15:0 of a write are used by any register, and word accesses ignore the low
  // address bits.
  assign unused_bits = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0], s_axi_wdata[31:16], s_axi_wstrb[3:2]};

  // ------------------------------------------------------------------
  // write channel

  assign write_core_side = (write_word == CONTROL) | (write_word == STATUS) | (write_word == MBIST_CONTROL) |
                           (write_word == MBIST_STATUS) | (write_word == MBIST_FAIL_BANKS) |
                           (write_word == MBIST_FAIL_QUEUES) | (write_word == COMPLETED);
  assign write_mapped = write_word <= COMPLETED;
  assign write_pulse = ((write_word == CONTROL) | (write_word == MBIST_CONTROL)) & write_strobe[0] & write_data[0];

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= OKAY;
      write_address_held <= 1'b0;
      write_data_held <= 1'b0;
      write_waiting <= 1'b0;
      request <= 1'b0;
      idle_limit <= IDLE_DEFAULT;
    end else begin
      s_axi_awready <= ~write_address_held & ~(s_axi_awvalid & s_axi_awready);
      s_axi_wready <= ~write_data_held & ~(s_axi_wvalid & s_axi_wready);
      if (s_axi_awvalid && s_axi_awready) begin
        write_address_held <= 1'b1;
      end
      if (s_axi_wvalid && s_axi_wready) begin
        write_data_held <= 1'b1;
      end

      if (write_address_held && write_data_held && !write_waiting && !s_axi_bvalid) begin
        if (!write_mapped || (write_core_side && core_reset)) begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= SLVERR;
        end else if (write_pulse) begin
          write_waiting <= 1'b1;
        end else begin
          s_axi_bvalid <= 1'b1;
          s_axi_bresp <= OKAY;
          if (write_word == IDLE_LIMIT) begin
            if (write_strobe[0]) begin
              idle_limit[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              idle_limit[15:8] <= write_data[15:8];
            end
          end
        end
      end

      // A new request waits until the core side has dropped its last acknowledge.
      if (write_waiting && !request && !acknowledge && !core_reset) begin
        request <= 1'b1;
      end
      if (write_waiting && request && acknowledge) begin
        request <= 1'b0;
        write_waiting <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= OKAY;
      end
      if (write_waiting && core_reset) begin
        request <= 1'b0;
        write_waiting <= 1'b0;
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= SLVERR;
      end

      if (s_axi_bvalid && s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
        write_address_held <= 1'b0;
        write_data_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_awvalid && s_axi_awready) begin
      write_word <= s_axi_awaddr[11:2];
    end
    if (s_axi_wvalid && s_axi_wready) begin
      write_data <= s_axi_wdata[15:0];
      write_strobe <= s_axi_wstrb[1:0];
    end
    if (write_waiting && !request) begin
      request_start <= write_word == MBIST_CONTROL;
    end
  end

  // core side of the request
  always_ff @(posedge clk) begin
    if (core_reset) begin
      acknowledge <= 1'b0;
      flush_pulse <= 1'b0;
      start_pulse <= 1'b0;
    end else begin
      acknowledge <= request;
      flush_pulse <= request & ~acknowledge & ~request_start;
      start_pulse <= request & ~acknowledge & request_start;
    end
  end

  // ------------------------------------------------------------------
  // read channel

  assign read_core_side = (read_word == CONTROL) | (read_word == STATUS) | (read_word == MBIST_CONTROL) |
                          (read_word == MBIST_STATUS) | (read_word == MBIST_FAIL_BANKS) |
                          (read_word == MBIST_FAIL_QUEUES) | (read_word == COMPLETED);
  assign read_mapped = read_word <= COMPLETED;

  always_comb begin
    case (read_word)
      ID:                read_value = {BLOCK_ID, layout_revision};
      IDLE_LIMIT:        read_value = {16'd0, idle_limit};
      STATUS:            read_value = {15'd0, mbist_running, 2'd0, held_count, 2'd0, open_count};
      MBIST_STATUS:      read_value = {29'd0, mbist_failed, mbist_done, mbist_running};
      MBIST_FAIL_BANKS:  read_value = mbist_fail_banks;
      MBIST_FAIL_QUEUES: read_value = {28'd0, mbist_fail_queues};
      COMPLETED:         read_value = completed;
      default:           read_value = '0;
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (axi_reset) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= OKAY;
      s_axi_rdata <= '0;
      read_address_held <= 1'b0;
    end else begin
      s_axi_arready <= ~read_address_held & ~(s_axi_arvalid & s_axi_arready);
      if (s_axi_arvalid && s_axi_arready) begin
        read_address_held <= 1'b1;
      end
      if (read_address_held && !s_axi_rvalid) begin
        s_axi_rvalid <= 1'b1;
        if (!read_mapped || (read_core_side && core_reset)) begin
          s_axi_rresp <= SLVERR;
          s_axi_rdata <= '0;
        end else begin
          s_axi_rresp <= OKAY;
          s_axi_rdata <= read_value;
        end
      end
      if (s_axi_rvalid && s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
        read_address_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (s_axi_arvalid && s_axi_arready) begin
      read_word <= s_axi_araddr[11:2];
    end
  end

endmodule
