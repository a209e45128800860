// Receive FIFO, 32 words of I and Q in flops between clk_rx and the core
// clock. Samples are registered at the port and written on every clk_wr edge,
// and the core pops one word per cycle while pop_enable is high. Pointers
// cross in Gray code, and a word is read only once the synchronised write
// pointer shows it. A reset of either side flushes both through a handshake,
// so even a very short reset never leaves the other side with a stale pointer.
module rx_fifo (
  input  logic       clk_wr,
  input  logic       rst_wr_n,
  input  logic [7:0] wr_i,
  input  logic [7:0] wr_q,

  input  logic       clk_rd,
  input  logic       rst_rd_n,
  input  logic       pop_enable,
  output logic       smp_valid,
  output logic [7:0] smp_i,
  output logic [7:0] smp_q,
  output logic       overflow,
  output logic       rx_lost
);

  localparam int DEPTH = 32;
  localparam int PTR_BITS = 6;
  localparam int LOST_BITS = 5;

  // write side states, Gray coded for the crossing
  localparam logic [1:0] WR_STOPPED = 2'b00;
  localparam logic [1:0] WR_ARMED = 2'b01;
  localparam logic [1:0] WR_RUN = 2'b11;

  // read side states
  localparam logic [1:0] RD_STOP = 2'd0;
  localparam logic [1:0] RD_READY = 2'd1;
  localparam logic [1:0] RD_RUN = 2'd2;

  logic [15:0]          storage [DEPTH];

  logic [7:0]           in_i;
  logic [7:0]           in_q;
  logic                 in_valid;
  logic [1:0]           wr_state;
  logic [1:0]           wr_settle;
  logic                 wr_running;
  logic                 wr_full;
  logic [PTR_BITS-1:0]  wr_bin;
  logic [PTR_BITS-1:0]  wr_bin_next;
  logic [PTR_BITS-1:0]  wr_gray;
  logic [LOST_BITS-1:0] lost_bin;
  logic [LOST_BITS-1:0] lost_bin_next;
  logic [LOST_BITS-1:0] lost_gray;
  logic                 rd_ready_seen;
  logic [PTR_BITS-1:0]  rd_gray_sync;
  logic [PTR_BITS-1:0]  rd_gray_seen;

  logic [1:0]           rd_state;
  logic [1:0]           rd_settle;
  logic                 rd_ready;
  logic                 rd_from_run;
  logic                 rd_running;
  logic                 rd_empty;
  logic                 pop;
  logic [PTR_BITS-1:0]  rd_bin;
  logic [PTR_BITS-1:0]  rd_bin_next;
  logic [PTR_BITS-1:0]  rd_gray;
  logic [LOST_BITS-1:0] delivered;
  logic [LOST_BITS-1:0] lost_seen_bin;
  logic [1:0]           wr_state_seen;
  logic [PTR_BITS-1:0]  wr_gray_sync;
  logic [PTR_BITS-1:0]  wr_gray_seen;
  logic [LOST_BITS-1:0] lost_gray_sync;
  logic [LOST_BITS-1:0] lost_gray_seen;

  // write side, clk_wr

  // port registers
  always_ff @(posedge clk_wr or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      in_i <= '0;
      in_q <= '0;
      in_valid <= 1'b0;
    end else begin
      in_i <= wr_i;
      in_q <= wr_q;
      in_valid <= 1'b1;
    end
  end

  sync_cell u_rd_ready_sync (
    .clk   (clk_wr),
    .rst_n (rst_wr_n),
    .d     (rd_ready),
    .q     (rd_ready_seen)
  );

  for (genvar b = 0; b < PTR_BITS; b++) begin : g_rd_ptr_sync
    sync_cell u_sync (
      .clk   (clk_wr),
      .rst_n (rst_wr_n),
      .d     (rd_gray[b]),
      .q     (rd_gray_sync[b])
    );
  end

  // Qualifying stage: a pointer that jumps at the other side's reset reaches
  // here one cycle after rd_ready_seen has fallen, so it is never used.
  always_ff @(posedge clk_wr or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      rd_gray_seen <= '0;
    end else begin
      rd_gray_seen <= rd_gray_sync;
    end
  end

  // The synchronisers read zero for two cycles after this side's own reset,
  // so rd_ready_seen is trusted only once the settle count has run out.
  always_ff @(posedge clk_wr or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      wr_settle <= '0;
    end else if (wr_settle != 2'd3) begin
      wr_settle <= wr_settle + 2'd1;
    end
  end

  // flush handshake
  always_ff @(posedge clk_wr or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      wr_state <= WR_STOPPED;
    end else begin
      case (wr_state)
        WR_STOPPED: begin
          if (wr_settle == 2'd3 && !rd_ready_seen) begin
            wr_state <= WR_ARMED;
          end
        end
        WR_ARMED: begin
          if (rd_ready_seen) begin
            wr_state <= WR_RUN;
          end
        end
        WR_RUN: begin
          if (!rd_ready_seen) begin
            wr_state <= WR_ARMED;
          end
        end
        default: begin
          wr_state <= WR_STOPPED;
        end
      endcase
    end
  end

  assign wr_running = (wr_state == WR_RUN) && rd_ready_seen;
  assign wr_full = (wr_gray == {~rd_gray_seen[PTR_BITS-1:PTR_BITS-2], rd_gray_seen[PTR_BITS-3:0]});
  assign wr_bin_next = wr_bin + 1'b1;
  assign lost_bin_next = lost_bin + 1'b1;

  // write pointer and lost-sample count
  always_ff @(posedge clk_wr or negedge rst_wr_n) begin
    if (!rst_wr_n) begin
      wr_bin <= '0;
      wr_gray <= '0;
      lost_bin <= '0;
      lost_gray <= '0;
    end else if (!wr_running) begin
      wr_bin <= '0;
      wr_gray <= '0;
      lost_bin <= '0;
      lost_gray <= '0;
    end else if (in_valid && !wr_full) begin
      wr_bin <= wr_bin_next;
      wr_gray <= wr_bin_next ^ (wr_bin_next >> 1);
    end else if (in_valid) begin
      lost_bin <= lost_bin_next;
      lost_gray <= lost_bin_next ^ (lost_bin_next >> 1);
    end
  end

  // Storage has no reset. A write-side reset must not change words that the
  // read side can still pop in the cycles before it sees the reset; the
  // pointers alone say what the FIFO holds.
  always_ff @(posedge clk_wr) begin
    if (wr_running && in_valid && !wr_full) begin
      storage[wr_bin[PTR_BITS-2:0]] <= {in_i, in_q};
    end
  end

  // read side, clk_rd

  for (genvar b = 0; b < 2; b++) begin : g_wr_state_sync
    sync_cell u_sync (
      .clk   (clk_rd),
      .rst_n (rst_rd_n),
      .d     (wr_state[b]),
      .q     (wr_state_seen[b])
    );
  end

  for (genvar b = 0; b < PTR_BITS; b++) begin : g_wr_ptr_sync
    sync_cell u_sync (
      .clk   (clk_rd),
      .rst_n (rst_rd_n),
      .d     (wr_gray[b]),
      .q     (wr_gray_sync[b])
    );
  end

  for (genvar b = 0; b < LOST_BITS; b++) begin : g_lost_sync
    sync_cell u_sync (
      .clk   (clk_rd),
      .rst_n (rst_rd_n),
      .d     (lost_gray[b]),
      .q     (lost_gray_sync[b])
    );
  end

  // Qualifying stage, as on the write side: a write-side reset shows in
  // wr_state_seen before its pointer jump reaches these registers.
  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      wr_gray_seen <= '0;
      lost_gray_seen <= '0;
    end else begin
      wr_gray_seen <= wr_gray_sync;
      lost_gray_seen <= lost_gray_sync;
    end
  end

  // flush handshake
  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      rd_state <= RD_STOP;
      rd_ready <= 1'b0;
      rd_settle <= '0;
      rd_from_run <= 1'b0;
      rx_lost <= 1'b0;
    end else begin
      rx_lost <= 1'b0;
      case (rd_state)
        RD_STOP: begin
          if (rd_settle != 2'd3) begin
            rd_settle <= rd_settle + 2'd1;
          end else if (wr_state_seen == WR_ARMED) begin
            rd_state <= RD_READY;
            rd_ready <= 1'b1;
          end
          // A write side that still shows STOPPED once the crossing has
          // settled was reset, rather than re-armed by our own flush.
          if (rd_settle == 2'd3 && rd_from_run) begin
            rx_lost <= (wr_state_seen == WR_STOPPED);
            rd_from_run <= 1'b0;
          end
        end
        RD_READY: begin
          if (wr_state_seen == WR_RUN) begin
            rd_state <= RD_RUN;
          end else if (wr_state_seen == WR_STOPPED) begin
            rd_state <= RD_STOP;
            rd_ready <= 1'b0;
            rd_settle <= '0;
          end
        end
        RD_RUN: begin
          if (!wr_state_seen[1]) begin
            rd_state <= RD_STOP;
            rd_ready <= 1'b0;
            rd_settle <= '0;
            rd_from_run <= 1'b1;
          end
        end
        default: begin
          rd_state <= RD_STOP;
          rd_ready <= 1'b0;
          rd_settle <= '0;
        end
      endcase
    end
  end

  assign rd_running = (rd_state == RD_RUN) && (wr_state_seen == WR_RUN);
  assign rd_empty = (rd_gray == wr_gray_seen);
  assign pop = rd_running && pop_enable && !rd_empty;
  assign rd_bin_next = rd_bin + 1'b1;

  // read pointer
  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (!rd_running) begin
      rd_bin <= '0;
      rd_gray <= '0;
    end else if (pop) begin
      rd_bin <= rd_bin_next;
      rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
    end
  end

  // output register
  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      smp_valid <= 1'b0;
      smp_i <= '0;
      smp_q <= '0;
    end else begin
      smp_valid <= pop;
      if (pop) begin
        smp_i <= storage[rd_bin[PTR_BITS-2:0]][15:8];
        smp_q <= storage[rd_bin[PTR_BITS-2:0]][7:0];
      end
    end
  end

  // overflow, one pulse per lost sample
  always_comb begin
    lost_seen_bin[LOST_BITS-1] = lost_gray_seen[LOST_BITS-1];
    for (int b = LOST_BITS - 2; b >= 0; b--) begin
      lost_seen_bin[b] = lost_seen_bin[b+1] ^ lost_gray_seen[b];
    end
  end

  always_ff @(posedge clk_rd or negedge rst_rd_n) begin
    if (!rst_rd_n) begin
      delivered <= '0;
      overflow <= 1'b0;
    end else if (!rd_running) begin
      delivered <= '0;
      overflow <= 1'b0;
    end else begin
      overflow <= (lost_seen_bin != delivered);
      if (lost_seen_bin != delivered) begin
        delivered <= delivered + 1'b1;
      end
    end
  end

endmodule
