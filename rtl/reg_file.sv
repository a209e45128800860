// Global registers 0x00 to 0x0F and the event packet builder. Status bits,
// counters and event accumulators are set by one-cycle pulses from the
// command port and the receive FIFO. An event packet is offered while an
// enabled accumulated bit is set, and events that arrive before its word is
// taken are merged into that word.
module reg_file
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // register bus
  input  logic        reg_wr_en,
  input  logic        reg_rd_en,
  input  logic [7:0]  reg_addr,
  input  logic [30:0] reg_wdata,
  output logic [30:0] reg_rdata,

  // time base
  input  logic [19:0] tb_time,
  output logic        time_preset_en,
  output logic [19:0] time_preset,

  // event sources
  input  logic        fifo_overflow,
  input  logic        fifo_rx_lost,
  input  logic        drop_event,
  input  logic [9:0]  drop_words,
  input  logic [1:0]  drop_reason,
  input  logic        pll_active,
  input  logic        searcher_busy,
  input  logic        decoder_busy,

  // event packets
  output logic        evt_valid,
  input  logic        evt_ready,
  output logic [31:0] evt_data,
  output logic        evt_last
);

  localparam logic [30:0] BLOCK_ID = 31'h0DE70001;
  localparam logic [1:0] DROP_STRAY = 2'd2;

  localparam logic [3:0] ADDR_ID = 4'h0;
  localparam logic [3:0] ADDR_STATUS = 4'h1;
  localparam logic [3:0] ADDR_EVENT_ENABLE = 4'h2;
  localparam logic [3:0] ADDR_DROP_COUNT = 4'h3;
  localparam logic [3:0] ADDR_SYSTIME = 4'h4;
  localparam logic [3:0] ADDR_OVERFLOW_COUNT = 4'h5;

  // address decode
  logic in_range;
  logic write_status;
  logic write_enable;
  logic write_drop_count;
  logic write_systime;
  logic write_overflow_count;

  assign in_range = (reg_addr[7:4] == REG_BASE_GLOBAL[7:4]);
  assign write_status = reg_wr_en & in_range & (reg_addr[3:0] == ADDR_STATUS);
  assign write_enable = reg_wr_en & in_range & (reg_addr[3:0] == ADDR_EVENT_ENABLE);
  assign write_drop_count = reg_wr_en & in_range & (reg_addr[3:0] == ADDR_DROP_COUNT);
  assign write_systime = reg_wr_en & in_range & (reg_addr[3:0] == ADDR_SYSTIME);
  assign write_overflow_count = reg_wr_en & in_range & (reg_addr[3:0] == ADDR_OVERFLOW_COUNT);

  // status, enables and counters
  logic        status_overflow;
  logic        status_rx_reset;
  logic        status_timing_lost;
  logic        status_drop;
  logic        enable_overflow;
  logic        enable_rx_reset;
  logic        enable_drop;
  logic [15:0] drop_word_count;
  logic [14:0] drop_packet_count;
  logic [15:0] overflow_count;
  logic [15:0] drop_word_base;
  logic [14:0] drop_packet_base;
  logic [15:0] overflow_base;
  logic [16:0] drop_word_sum;
  logic        drop_packet;

  // A counter write and a new count in the same cycle: the write clears
  // first and the new count is kept, so no drop or overflow goes unseen.
  assign drop_word_base = write_drop_count ? 16'd0 : drop_word_count;
  assign drop_packet_base = write_drop_count ? 15'd0 : drop_packet_count;
  assign overflow_base = write_overflow_count ? 16'd0 : overflow_count;
  assign drop_word_sum = {1'b0, drop_word_base} + {7'd0, drop_words};
  assign drop_packet = drop_event & (drop_reason != DROP_STRAY);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_overflow <= 1'b0;
      status_rx_reset <= 1'b0;
      status_timing_lost <= 1'b0;
      status_drop <= 1'b0;
      enable_overflow <= 1'b1;
      enable_rx_reset <= 1'b1;
      enable_drop <= 1'b1;
      drop_word_count <= 16'd0;
      drop_packet_count <= 15'd0;
      overflow_count <= 16'd0;
      time_preset_en <= 1'b0;
      time_preset <= 20'd0;
    end else begin
      // a new event wins over a W1C in the same cycle
      status_overflow <= fifo_overflow | (status_overflow & ~(write_status & reg_wdata[0]));
      status_rx_reset <= fifo_rx_lost | (status_rx_reset & ~(write_status & reg_wdata[1]));
      status_timing_lost <= fifo_overflow | fifo_rx_lost | (status_timing_lost & ~(write_status & reg_wdata[2]));
      status_drop <= drop_event | (status_drop & ~(write_status & reg_wdata[3]));

      if (write_enable) begin
        enable_overflow <= reg_wdata[0];
        enable_rx_reset <= reg_wdata[1];
        enable_drop <= reg_wdata[3];
      end

      if (drop_event) begin
        drop_word_count <= drop_word_sum[16] ? 16'hFFFF : drop_word_sum[15:0];
      end else begin
        drop_word_count <= drop_word_base;
      end
      if (drop_packet & (drop_packet_base != 15'h7FFF)) begin
        drop_packet_count <= drop_packet_base + 15'd1;
      end else begin
        drop_packet_count <= drop_packet_base;
      end

      if (fifo_overflow & (overflow_base != 16'hFFFF)) begin
        overflow_count <= overflow_base + 16'd1;
      end else begin
        overflow_count <= overflow_base;
      end

      time_preset_en <= write_systime;
      if (write_systime) begin
        time_preset <= reg_wdata[19:0];
      end
    end
  end

  // read mux
  logic [30:0] read_value;

  always_comb begin
    read_value = '0;
    case (reg_addr[3:0])
      ADDR_ID: begin
        read_value = BLOCK_ID;
      end
      ADDR_STATUS: begin
        read_value[0] = status_overflow;
        read_value[1] = status_rx_reset;
        read_value[2] = status_timing_lost;
        read_value[3] = status_drop;
        read_value[4] = pll_active;
        read_value[5] = searcher_busy;
        read_value[6] = decoder_busy;
      end
      ADDR_EVENT_ENABLE: begin
        read_value[0] = enable_overflow;
        read_value[1] = enable_rx_reset;
        read_value[2] = enable_overflow | enable_rx_reset;
        read_value[3] = enable_drop;
      end
      ADDR_DROP_COUNT: begin
        read_value[15:0] = drop_word_count;
        read_value[30:16] = drop_packet_count;
      end
      ADDR_SYSTIME: begin
        read_value[19:0] = tb_time;
      end
      ADDR_OVERFLOW_COUNT: begin
        read_value[15:0] = overflow_count;
      end
      default: begin
        read_value = '0;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else if (reg_rd_en & in_range) begin
      reg_rdata <= read_value;
    end else begin
      reg_rdata <= '0;
    end
  end

  // event accumulators
  logic       evt_word_phase;
  logic [12:0] evt_count;
  logic       acc_overflow;
  logic       acc_rx_reset;
  logic       acc_drop;
  logic [9:0] acc_words;
  logic       evt_take;
  logic       word_taken;
  logic       trigger;
  logic [9:0] acc_words_base;
  logic [10:0] acc_words_sum;
  logic [31:0] evt_word;

  assign evt_take = evt_valid & evt_ready;
  assign word_taken = evt_take & evt_word_phase;
  assign trigger = (acc_overflow & enable_overflow) | (acc_rx_reset & enable_rx_reset) | (acc_drop & enable_drop);

  // The word is sampled at its transfer, so accumulation restarts there.
  assign acc_words_base = word_taken ? 10'd0 : acc_words;
  assign acc_words_sum = {1'b0, acc_words_base} + {1'b0, drop_words};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_overflow <= 1'b0;
      acc_rx_reset <= 1'b0;
      acc_drop <= 1'b0;
      acc_words <= 10'd0;
    end else begin
      acc_overflow <= fifo_overflow | (acc_overflow & ~word_taken);
      acc_rx_reset <= fifo_rx_lost | (acc_rx_reset & ~word_taken);
      acc_drop <= drop_event | (acc_drop & ~word_taken);
      if (drop_event) begin
        acc_words <= acc_words_sum[10] ? 10'h3FF : acc_words_sum[9:0];
      end else begin
        acc_words <= acc_words_base;
      end
    end
  end

  // event packet
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      evt_word_phase <= 1'b0;
      evt_count <= 13'd0;
    end else begin
      if (!evt_valid) begin
        evt_valid <= trigger;
      end else if (word_taken) begin
        evt_valid <= 1'b0;
      end
      if (word_taken) begin
        evt_word_phase <= 1'b0;
        evt_count <= evt_count + 13'd1;
      end else if (evt_take) begin
        evt_word_phase <= 1'b1;
      end
    end
  end

  assign evt_word = {18'd0, acc_words, acc_drop, acc_overflow | acc_rx_reset, acc_rx_reset, acc_overflow};
  assign evt_data = evt_word_phase ? evt_word : result_header(TYPE_EVENT, 10'd1, evt_count);
  assign evt_last = evt_word_phase;

endmodule
