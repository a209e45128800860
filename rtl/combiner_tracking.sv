// Time tracking: at a system symbol boundary, compare the earliest locked
// finger's offset with the target and ask the time base to retard or
// advance by one count. The request is raised at the edge after the FIFO
// read of the fourth sample after the decision sample, so that which sample
// the time base steps depends only on the sample spacing.
module combiner_tracking (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             smp_valid,
  input  logic             decision_sample,
  input  logic [3:0]       finger_eligible,
  input  logic [3:0][19:0] finger_offset,
  input  logic [11:0]      target,
  input  logic [7:0]       hysteresis,

  output logic             slew_adv,
  output logic             slew_ret,
  output logic [15:0]      advance_count,
  output logic [14:0]      retard_count
);

  localparam logic signed [20:0] NO_OFFSET = 21'sh0fffff;

  logic signed [20:0] signed_offset [4];
  logic signed [20:0] pair_low;
  logic signed [20:0] pair_high;
  logic signed [20:0] earliest_next;

  logic               decision2;
  logic               decision3;
  logic signed [20:0] earliest;
  logic               any_eligible;
  logic               want_advance;
  logic               want_retard;
  logic               armed;
  logic [1:0]         sample_count;

  // Offsets from 393,216 (0x60000) up are earlier than system time. The
  // modulus is 0xC0000, so subtracting it only changes bits 20 to 18.
  always_comb begin
    for (int f = 0; f < 4; f++) begin
      if (!finger_eligible[f]) begin
        signed_offset[f] = NO_OFFSET;
      end else if (finger_offset[f][19] || (finger_offset[f][18] && finger_offset[f][17])) begin
        signed_offset[f] = {3'({1'b0, finger_offset[f][19:18]} - 3'd3), finger_offset[f][17:0]};
      end else begin
        signed_offset[f] = signed'({1'b0, finger_offset[f]});
      end
    end
  end

  assign pair_low = (signed_offset[1] < signed_offset[0]) ? signed_offset[1] : signed_offset[0];
  assign pair_high = (signed_offset[3] < signed_offset[2]) ? signed_offset[3] : signed_offset[2];
  assign earliest_next = (pair_high < pair_low) ? pair_high : pair_low;

  // decision: offsets of the sample at e0+2, compare at e0+3, result at e0+4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision2 <= 1'b0;
      decision3 <= 1'b0;
      earliest <= '0;
      any_eligible <= 1'b0;
      want_advance <= 1'b0;
      want_retard <= 1'b0;
    end else begin
      decision2 <= decision_sample;
      decision3 <= decision2;
      if (decision2) begin
        earliest <= earliest_next;
        any_eligible <= (finger_eligible != '0);
      end
      if (decision3) begin
        want_retard <= any_eligible && (earliest > signed'(21'(target) + 21'(hysteresis)));
        want_advance <= any_eligible && (earliest < signed'(21'(target) - 21'(hysteresis)));
      end
    end
  end

  // request with the fourth sample after the decision sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      sample_count <= '0;
      slew_adv <= 1'b0;
      slew_ret <= 1'b0;
      advance_count <= '0;
      retard_count <= '0;
    end else begin
      slew_adv <= 1'b0;
      slew_ret <= 1'b0;
      if (decision_sample) begin
        armed <= 1'b1;
        sample_count <= smp_valid ? 2'd1 : 2'd0;
      end else if (armed && smp_valid) begin
        if (sample_count == 2'd3) begin
          armed <= 1'b0;
          slew_adv <= want_advance;
          slew_ret <= want_retard;
          if (want_advance) begin
            advance_count <= advance_count + 16'd1;
          end
          if (want_retard) begin
            retard_count <= retard_count + 15'd1;
          end
        end else begin
          sample_count <= sample_count + 2'd1;
        end
      end
    end
  end

endmodule
