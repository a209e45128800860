// Sweep sequencing and PN reference of the searcher. On every valid sample it
// moves the reference towards the current pass's position, at most one chip
// per sample, and steps through place, dwell and gap; each half-chip sample
// of a dwell is sent to the rotators. The PN window (generator output and
// delay line) is captured one cycle behind the sample, so that it reaches the
// broadcast stage together with the rotator outputs.
module search_control #(
  parameter int NUM_CORRELATORS = 24
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // time base
  input  logic                        tb_valid,
  input  logic [19:0]                 tb_time,

  // registers
  input  logic                        enable,
  input  logic                        continuous,
  input  logic                        start_request,
  input  logic [14:0]                 window,
  input  logic [8:0]                  dwell1,
  input  logic [8:0]                  dwell2,

  // rotators and broadcast
  output logic                        rotate_valid,
  output logic                        rotate_first,
  output logic [NUM_CORRELATORS-1:0]  broadcast_pn_i,
  output logic [NUM_CORRELATORS-1:0]  broadcast_pn_q,

  // readout
  output logic                        drain_start,
  output logic                        drain_second,
  output logic                        drain_flush,
  output logic [3:0]                  drain_scale,
  output logic signed [9:0]           pass_base,
  input  logic                        drain_busy,
  input  logic                        any_pass,

  // sweep events and report
  output logic                        sweep_start,
  output logic                        sweep_end,
  output logic [19:0]                 start_time,
  output logic [12:0]                 sweep_count,
  input  logic                        report_waiting,
  input  logic                        report_taken,
  output logic                        busy
);

  localparam int DELAY_LENGTH = NUM_CORRELATORS / 2;
  localparam int FIRST_BASE = 512 - NUM_CORRELATORS;
  localparam int GAP_HALF_CHIPS = NUM_CORRELATORS / 2 + 4;
  localparam int ABORT_WAIT_CYCLES = 7;

  typedef enum logic [2:0] {
    IDLE,
    PLACE,
    DWELL,
    GAP,
    ABORT_WAIT,
    FLUSH
  } state_t;

  state_t              state;
  logic                start_pending;
  logic                previous_bit2;
  logic                half_chip;
  logic                sweeping;
  logic                active_sample;
  logic                start_sample;
  logic                abort;

  logic [15:0]         error;
  logic                error_zero;
  logic                error_one;
  logic                error_two;
  logic                error_last;
  logic                error_behind;
  logic [1:0]          move_still;
  logic [1:0]          move_half;
  logic                locked_still;
  logic                locked_half;
  logic [1:0]          move;
  logic                locked;
  logic [15:0]         start_error;
  logic [7:0]          error_delta;
  logic                next_pass;

  logic                step;
  logic [14:0]         chip_index;
  logic                generator_i;
  logic                generator_q;
  logic                half_phase;
  logic [DELAY_LENGTH:0] window_i;
  logic [DELAY_LENGTH:0] window_q;
  logic [DELAY_LENGTH:1] delay_i;
  logic [DELAY_LENGTH:1] delay_q;
  logic [DELAY_LENGTH:0] captured_i;
  logic [DELAY_LENGTH:0] captured_q;
  logic                captured_half_phase;

  logic [8:0]          dwell_chips;
  logic [8:0]          dwell_effective;
  logic [3:0]          dwell_scale;
  logic [9:0]          half_chips_left;
  logic [4:0]          gap_count;
  logic [4:0]          gap_next;
  logic                gap_done;
  logic                decide;
  logic                last_pass;
  logic [2:0]          abort_count;

  // half-chip samples
  assign half_chip = tb_valid & (tb_time[2] ^ previous_bit2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_bit2 <= 1'b0;
    end else if (tb_valid) begin
      previous_bit2 <= tb_time[2];
    end
  end

  assign sweeping = (state == PLACE) | (state == DWELL) | (state == GAP);
  assign abort = sweeping & ~enable;
  assign active_sample = sweeping & enable & tb_valid;
  assign start_sample = (state == IDLE) & start_pending & enable & tb_valid;

  // Reference move. The error is compared before the half-chip flag is
  // known, and the flag only picks one of the two outcomes, to keep the
  // sample's time bit out of a 16-bit carry chain.
  assign error_zero = error == 16'd0;
  assign error_one = error == 16'd1;
  assign error_two = error == 16'd2;
  assign error_last = error == 16'hFFFF;
  assign error_behind = error[15:13] == 3'b111;

  assign move_still = (error_zero | error_behind) ? 2'd0 : (error_one ? 2'd1 : 2'd2);
  assign move_half = error_behind ? 2'd0 : (error_zero ? 2'd1 : 2'd2);
  assign locked_still = error_zero | error_one | error_two;
  assign locked_half = error_last | error_zero | error_one;

  assign move = half_chip ? move_half : move_still;
  assign locked = half_chip ? locked_half : locked_still;
  assign step = active_sample & ((move == 2'd2) | ((move == 2'd1) & half_phase));

  assign start_error = tb_time[17:2] - {chip_index, half_phase} - {window, 1'b0} - 16'(FIRST_BASE);
  assign error_delta = 8'(half_chip) - 8'(move) + (next_pass ? 8'(NUM_CORRELATORS) : 8'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      error <= '0;
      half_phase <= 1'b0;
    end else if (start_sample) begin
      error <= start_error;
    end else if (active_sample) begin
      error <= error + {{8{error_delta[7]}}, error_delta};
      half_phase <= half_phase ^ (move == 2'd1);
    end
  end

  short_pn_gen u_reference (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (step),
    .chip_index (chip_index),
    .pn_i       (generator_i),
    .pn_q       (generator_q)
  );

  // delay line behind the generator
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_i <= '0;
      delay_q <= '0;
    end else if (step) begin
      delay_i <= {delay_i[DELAY_LENGTH-1:1], generator_i};
      delay_q <= {delay_q[DELAY_LENGTH-1:1], generator_q};
    end
  end

  assign window_i = {delay_i, generator_i};
  assign window_q = {delay_q, generator_q};

  // window capture and per-correlator PN bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      captured_i <= '0;
      captured_q <= '0;
      captured_half_phase <= 1'b0;
    end else begin
      captured_i <= window_i;
      captured_q <= window_q;
      captured_half_phase <= half_phase;
    end
  end

  for (genvar j = 0; j < NUM_CORRELATORS; j++) begin : g_tap
    localparam int EARLY_TAP = j / 2;
    localparam int LATE_TAP = (j + 1) / 2;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        broadcast_pn_i[j] <= 1'b0;
        broadcast_pn_q[j] <= 1'b0;
      end else if (captured_half_phase) begin
        broadcast_pn_i[j] <= captured_i[EARLY_TAP];
        broadcast_pn_q[j] <= captured_q[EARLY_TAP];
      end else begin
        broadcast_pn_i[j] <= captured_i[LATE_TAP];
        broadcast_pn_q[j] <= captured_q[LATE_TAP];
      end
    end
  end

  // dwell length and energy scale
  assign dwell_chips = drain_second ? dwell2 : dwell1;
  assign dwell_effective = (dwell_chips == 9'd0) ? 9'd1 : dwell_chips;

  always_comb begin
    dwell_scale = 4'd0;
    for (int k = 1; k < 9; k++) begin
      if (dwell_effective[k]) dwell_scale = 4'(k);
    end
  end

  // gap and pass decision
  assign gap_next = (gap_count == 5'(GAP_HALF_CHIPS)) ? gap_count : gap_count + 5'd1;
  assign gap_done = gap_next == 5'(GAP_HALF_CHIPS);
  assign decide = active_sample & half_chip & (state == GAP) & gap_done & ~drain_busy;
  assign last_pass = pass_base[9] | (pass_base == 10'sd0);
  assign next_pass = decide & ~(~drain_second & any_pass) & ~last_pass;

  // sweep state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      start_pending <= 1'b0;
      pass_base <= '0;
      drain_second <= 1'b0;
      drain_scale <= '0;
      drain_start <= 1'b0;
      half_chips_left <= '0;
      gap_count <= '0;
      abort_count <= '0;
      start_time <= '0;
      sweep_start <= 1'b0;
      sweep_end <= 1'b0;
      sweep_count <= '0;
    end else begin
      drain_start <= 1'b0;
      sweep_start <= 1'b0;
      sweep_end <= 1'b0;

      // a START write also sets ENABLE, which is seen from the next cycle
      if (start_sample) begin
        start_pending <= 1'b0;
      end else if (start_request & ~busy) begin
        start_pending <= 1'b1;
      end else if (!enable) begin
        start_pending <= 1'b0;
      end else if (report_taken & continuous) begin
        start_pending <= 1'b1;
      end

      if (abort) begin
        state <= ABORT_WAIT;
        abort_count <= 3'(ABORT_WAIT_CYCLES);
      end else begin
        case (state)
          IDLE: begin
            if (start_sample) begin
              state <= PLACE;
              pass_base <= 10'(FIRST_BASE);
              drain_second <= 1'b0;
              start_time <= tb_time;
              sweep_start <= 1'b1;
            end
          end
          PLACE: begin
            if (active_sample & half_chip & locked) begin
              state <= DWELL;
              half_chips_left <= {dwell_effective, 1'b0} - 10'd1;
              drain_scale <= dwell_scale;
            end
          end
          DWELL: begin
            if (active_sample & half_chip) begin
              half_chips_left <= half_chips_left - 10'd1;
              if (half_chips_left == 10'd1) begin
                state <= GAP;
                gap_count <= '0;
                drain_start <= 1'b1;
              end
            end
          end
          GAP: begin
            if (active_sample & half_chip) begin
              gap_count <= gap_next;
            end
            if (decide) begin
              if (~drain_second & any_pass) begin
                drain_second <= 1'b1;
                state <= PLACE;
              end else if (last_pass) begin
                state <= IDLE;
                sweep_end <= 1'b1;
                sweep_count <= sweep_count + 13'd1;
              end else begin
                pass_base <= pass_base - 10'(NUM_CORRELATORS);
                drain_second <= 1'b0;
                state <= PLACE;
              end
            end
          end
          // A readout still under way is restarted as the flush rather than
          // waited for, so the abort takes the same time wherever it lands.
          // Its remaining words are dropped, as drain_flush is already high.
          ABORT_WAIT: begin
            if (abort_count != 3'd0) begin
              abort_count <= abort_count - 3'd1;
            end else begin
              drain_start <= 1'b1;
              state <= FLUSH;
            end
          end
          FLUSH: begin
            if (!drain_start & !drain_busy) begin
              state <= IDLE;
            end
          end
          default: state <= IDLE;
        endcase
      end
    end
  end

  assign drain_flush = (state == ABORT_WAIT) | (state == FLUSH);

  // rotator control for the sample in this cycle
  assign rotate_first = active_sample & half_chip & (state == PLACE) & locked;
  assign rotate_valid = rotate_first | (active_sample & half_chip & (state == DWELL));

  assign busy = start_pending | (state != IDLE) | sweep_end | report_waiting;

  // The readout of a dwell must finish within the gap. It takes at most
  // 2 * NUM_CORRELATORS + 12 cycles, and the gap's samples cover that even
  // back to back with one time step of 2.
  assert property (@(posedge clk) disable iff (!rst_n)
    !(active_sample & half_chip & (state == GAP) & gap_done & drain_busy))
    else $error("searcher readout still running at the end of a gap");

endmodule
