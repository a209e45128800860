// Readout of a dwell through the shared squarer. The coherent sums are
// shifted out of the correlator row one correlator every two cycles, bin 0
// then bin 1, scaled, squared and added to the energy that comes out of the
// same row's energy chain; the new energy pair goes back in at the head. The
// unit then applies the threshold, writes SE words and keeps the four
// strongest offsets of the sweep.
module search_drain #(
  parameter int NUM_CORRELATORS = 24
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_en,

  // control
  input  logic                 start,
  input  logic                 second,
  input  logic                 flush,
  input  logic [3:0]           scale,
  input  logic signed [9:0]    pass_base,
  input  logic [15:0]          threshold,
  input  logic                 sweep_start,
  output logic                 busy,
  output logic                 any_pass,

  // correlator row
  output logic                 broadcast_shift,
  output logic                 broadcast_energy_shift,
  input  logic [3:0][17:0]     chain_tail,
  input  logic [31:0]          energy_tail,
  output logic [31:0]          energy_head,

  // energy memory writes
  output logic                 write_valid,
  output logic [8:0]           write_address,
  output logic [31:0]          write_data,

  // report fields
  output logic [3:0][15:0]     best_energy,
  output logic [3:0]           best_bin,
  output logic [3:0][8:0]      best_offset,
  output logic [9:0]           pass_count
);

  localparam int CAPTURES = 2 * NUM_CORRELATORS;
  localparam int COUNT_BITS = $clog2(CAPTURES + 4);

  logic                    running;
  logic [COUNT_BITS-1:0]   count;
  logic                    capture_next;
  logic                    capture;
  logic                    capture_bin;
  logic [6:1]              stage_valid;
  logic [6:1]              stage_bin;

  logic signed [17:0]      read_i;
  logic signed [17:0]      read_q;
  logic signed [17:0]      scaled_i;
  logic signed [17:0]      scaled_q;
  logic [17:0]             magnitude_i;
  logic [17:0]             magnitude_q;
  logic [7:0]              clamped_i;
  logic [7:0]              clamped_q;
  logic                    out_of_range;
  logic [15:0]             square_i;
  logic [15:0]             square_q;
  logic                    square_out_of_range;
  logic [16:0]             squares;
  logic [15:0]             energy_old;
  logic [17:0]             energy_total;
  logic [15:0]             energy_new;
  logic [15:0]             energy0;
  logic [15:0]             energy1;

  logic signed [9:0]       offset;
  logic                    offset_valid;
  logic [NUM_CORRELATORS-1:0] pass_flags;
  logic                    pass_now;
  logic                    write_now;
  logic                    decision;
  logic [15:0]             candidate_energy;
  logic                    candidate_bin;
  logic [15:0]             write_energy;
  logic                    write_bin;
  logic [3:0]              greater;

  // capture sequence: two cycles per correlator, from the fourth cycle on
  assign capture_next = running & (count >= COUNT_BITS'(3)) & (count < COUNT_BITS'(CAPTURES + 3));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      count <= '0;
      capture <= 1'b0;
      capture_bin <= 1'b0;
      broadcast_shift <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        count <= COUNT_BITS'(1);
      end else if (running) begin
        count <= count + COUNT_BITS'(1);
        if (count == COUNT_BITS'(CAPTURES + 3)) running <= 1'b0;
      end
      capture <= capture_next;
      capture_bin <= ~count[0];
      broadcast_shift <= capture_next & count[0];
    end
  end

  // squarer pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_bin <= '0;
      read_i <= '0;
      read_q <= '0;
      scaled_i <= '0;
      scaled_q <= '0;
      magnitude_i <= '0;
      magnitude_q <= '0;
      square_i <= '0;
      square_q <= '0;
      square_out_of_range <= 1'b0;
      squares <= '0;
      energy0 <= '0;
      energy1 <= '0;
      broadcast_energy_shift <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[5:1], capture};
      stage_bin <= {stage_bin[5:1], capture_bin};

      read_i <= capture_bin ? chain_tail[2] : chain_tail[0];
      read_q <= capture_bin ? chain_tail[3] : chain_tail[1];

      scaled_i <= read_i >>> scale;
      scaled_q <= read_q >>> scale;

      magnitude_i <= scaled_i[17] ? 18'(-scaled_i) : scaled_i;
      magnitude_q <= scaled_q[17] ? 18'(-scaled_q) : scaled_q;

      square_i <= clamped_i * clamped_i;
      square_q <= clamped_q * clamped_q;
      square_out_of_range <= out_of_range;

      squares <= square_out_of_range ? 17'h1FFFF : {1'b0, square_i} + {1'b0, square_q};

      if (stage_valid[5] & ~stage_bin[5]) energy0 <= energy_new;
      if (stage_valid[5] & stage_bin[5]) energy1 <= energy_new;

      broadcast_energy_shift <= stage_valid[4] & ~stage_bin[4];
    end
  end

  assign out_of_range = (magnitude_i[17:8] != 10'd0) | (magnitude_q[17:8] != 10'd0);
  assign clamped_i = magnitude_i[7:0];
  assign clamped_q = magnitude_q[7:0];

  // energy accumulation, first dwell starts from zero
  assign energy_old = ~second ? 16'd0 : (stage_bin[5] ? energy_tail[31:16] : energy_tail[15:0]);
  assign energy_total = {1'b0, squares} + {2'b00, energy_old};
  assign energy_new = (energy_total > 18'd65535) ? 16'hFFFF : energy_total[15:0];
  assign energy_head = {energy_new, energy0};

  // threshold and write decision, one correlator per two cycles
  assign decision = stage_valid[6] & stage_bin[6];
  assign offset_valid = ~offset[9];
  assign pass_now = offset_valid & ((energy0 > threshold) | (energy1 > threshold));
  assign write_now = second ? pass_flags[NUM_CORRELATORS-1] : (offset_valid & ~pass_now);
  assign candidate_bin = energy1 > energy0;
  assign candidate_energy = candidate_bin ? energy1 : energy0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      offset <= '0;
      pass_flags <= '0;
      any_pass <= 1'b0;
      pass_count <= '0;
      write_valid <= 1'b0;
      write_address <= '0;
      write_data <= '0;
      write_energy <= '0;
      write_bin <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      if (sweep_start) begin
        pass_count <= '0;
      end
      if (start) begin
        offset <= pass_base + 10'(NUM_CORRELATORS - 1);
        if (!second & !flush) any_pass <= 1'b0;
      end else if (decision) begin
        offset <= offset - 10'sd1;
        if (!flush) begin
          if (second) begin
            pass_flags <= {pass_flags[NUM_CORRELATORS-2:0], pass_flags[NUM_CORRELATORS-1]};
          end else begin
            pass_flags <= {pass_flags[NUM_CORRELATORS-2:0], pass_now};
            if (pass_now) begin
              any_pass <= 1'b1;
              pass_count <= pass_count + 10'd1;
            end
          end
          write_valid <= write_now;
          write_address <= offset[8:0];
          write_data <= {energy1, energy0};
          write_energy <= candidate_energy;
          write_bin <= candidate_bin;
        end
      end
    end
  end

  // four strongest, ties to the lower offset
  logic clk_rank;

  clock_gate u_rank_gate (
    .clk       (clk),
    .enable    (~rst_n | sweep_start | write_valid),
    .test_en   (test_en),
    .clk_gated (clk_rank)
  );

  for (genvar k = 0; k < 4; k++) begin : g_rank
    logic [15:0] next_energy;
    logic        next_bin;
    logic [8:0]  next_offset;

    assign greater[k] = {write_energy, ~write_address} > {best_energy[k], ~best_offset[k]};

    if (k == 0) begin : g_top
      assign next_energy = write_energy;
      assign next_bin = write_bin;
      assign next_offset = write_address;
    end else begin : g_below
      assign next_energy = greater[k - 1] ? best_energy[k - 1] : write_energy;
      assign next_bin = greater[k - 1] ? best_bin[k - 1] : write_bin;
      assign next_offset = greater[k - 1] ? best_offset[k - 1] : write_address;
    end

    always_ff @(posedge clk_rank or negedge rst_n) begin
      if (!rst_n) begin
        best_energy[k] <= '0;
        best_bin[k] <= 1'b0;
        best_offset[k] <= 9'd511;
      end else if (sweep_start) begin
        best_energy[k] <= '0;
        best_bin[k] <= 1'b0;
        best_offset[k] <= 9'd511;
      end else if (write_valid & greater[k]) begin
        best_energy[k] <= next_energy;
        best_bin[k] <= next_bin;
        best_offset[k] <= next_offset;
      end
    end
  end

  assign busy = start | running | capture | (stage_valid != 6'd0) | write_valid;

endmodule
