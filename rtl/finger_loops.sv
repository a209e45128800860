// Symbol-rate loops of one finger, on the finger's gated clock: pilot
// filter and combining weight, FLL, lock detector and coherent DLL. A
// sequence of seven cycles after each symbol end computes the new values on
// one quantiser pair, one filter unit, one weight unit, one pair of 6x6
// multipliers and one adder, each taking its operands in turn. The
// frequency, lock and DLL results take effect together at the 15th sample
// after the symbol end, so that they depend on the sample sequence only and
// not on the number of cycles per sample.
module finger_loops (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  input  logic               sample_in,
  input  logic               input_end,
  input  logic               symbol_end,
  input  logic signed [15:0] pilot_i,
  input  logic signed [15:0] pilot_q,
  input  logic signed [15:0] cross_i,
  input  logic signed [15:0] cross_q,

  input  logic [3:0]         dll_shift,
  input  logic [3:0]         fll_shift,
  input  logic [2:0]         filter_shift,
  input  logic [2:0]         pilot_shift,
  input  logic [2:0]         energy_shift,
  input  logic [10:0]        lock_threshold,
  input  logic [3:0]         weight_shift,
  input  logic               dll_enable,
  input  logic               fll_enable,
  input  logic [15:0]        freq,

  output logic signed [3:0]  weight_i,
  output logic signed [3:0]  weight_q,
  output logic               freq_load,
  output logic [15:0]        freq_next,
  output logic               dll_advance,
  output logic               dll_retard,
  output logic               locked,
  output logic [10:0]        energy
);

  logic [2:0]         sequence_step;
  logic [3:0]         update_count;
  logic               apply;

  logic signed [15:0] filter_i;
  logic signed [15:0] filter_q;
  logic signed [3:0]  pending_i;
  logic signed [3:0]  pending_q;
  logic signed [5:0]  sample_i;
  logic signed [5:0]  sample_q;
  logic signed [5:0]  cross_sample_i;
  logic signed [5:0]  cross_sample_q;
  logic signed [5:0]  prev_i;
  logic signed [5:0]  prev_q;
  logic signed [11:0] product_a;
  logic signed [11:0] product_b;
  logic signed [11:0] dll_error;
  logic signed [11:0] freq_error;
  logic [10:0]        power;
  logic [10:0]        energy_next;
  logic signed [19:0] dll_acc;

  // shared units and their operands
  logic               use_q;
  logic signed [15:0] quantise_in_i;
  logic signed [15:0] quantise_in_q;
  logic signed [5:0]  quantised_i;
  logic signed [5:0]  quantised_q;
  logic signed [15:0] filter_in;
  logic signed [15:0] filter_old;
  logic signed [16:0] filter_step;
  logic signed [15:0] filter_new;
  logic signed [3:0]  weight_new;
  logic signed [5:0]  multiply_a;
  logic signed [5:0]  multiply_b;
  logic signed [5:0]  multiply_c;
  logic signed [5:0]  multiply_d;
  logic               subtract;
  logic signed [11:0] product_sum;
  logic signed [11:0] energy_step;

  logic signed [16:0] freq_rounding;
  logic signed [16:0] freq_step;
  logic signed [17:0] freq_sum;
  logic signed [20:0] dll_sum;
  logic signed [20:0] dll_threshold;
  logic               lock_next;

  // clamp(value >>> shift, -31, 31)
  function automatic logic signed [5:0] quantise(input logic signed [15:0] value, input logic [2:0] shift);
    logic signed [15:0] shifted;
    shifted = value >>> shift;
    if (shifted > 16'sd31) return 6'sd31;
    if (shifted < -16'sd31) return -6'sd31;
    return 6'(shifted);
  endfunction

  // Pf / 2^shift rounded half up, clamped to -7 .. 7
  function automatic logic signed [3:0] weight_part(input logic signed [15:0] value, input logic [3:0] shift);
    logic signed [16:0] halves;
    logic signed [16:0] rounded;
    halves = (17'(value) <<< 1) >>> shift;
    rounded = (halves + 17'sd1) >>> 1;
    if (rounded > 17'sd7) return 4'sd7;
    if (rounded < -17'sd7) return -4'sd7;
    return 4'(rounded);
  endfunction

  // quantisers: early-minus-late at the symbol end, pilot one cycle later
  assign quantise_in_i = (sequence_step == 3'd0) ? cross_i : pilot_i;
  assign quantise_in_q = (sequence_step == 3'd0) ? cross_q : pilot_q;
  assign quantised_i = quantise(quantise_in_i, pilot_shift);
  assign quantised_q = quantise(quantise_in_q, pilot_shift);

  // pilot filter, I then Q
  assign use_q = (sequence_step == 3'd2) || (sequence_step == 3'd4);
  assign filter_in = use_q ? pilot_q : pilot_i;
  assign filter_old = use_q ? filter_q : filter_i;
  assign filter_step = (17'(filter_in) - 17'(filter_old)) >>> filter_shift;
  assign filter_new = 16'(17'(filter_old) + filter_step);
  assign weight_new = weight_part(filter_old, weight_shift);

  // multipliers: DLL projection, FLL cross products, then squares
  always_comb begin
    case (sequence_step)
      3'd2: begin
        multiply_a = cross_sample_i;
        multiply_b = sample_i;
        multiply_c = cross_sample_q;
        multiply_d = sample_q;
      end
      3'd3: begin
        multiply_a = sample_q;
        multiply_b = prev_i;
        multiply_c = sample_i;
        multiply_d = prev_q;
      end
      default: begin
        multiply_a = sample_i;
        multiply_b = sample_i;
        multiply_c = sample_q;
        multiply_d = sample_q;
      end
    endcase
  end

  assign subtract = (sequence_step == 3'd4);
  assign product_sum = subtract ? product_a - product_b : product_a + product_b;
  assign energy_step = (signed'({1'b0, power}) - signed'({1'b0, energy})) >>> energy_shift;

  // symbol-end sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sequence_step <= '0;
      filter_i <= '0;
      filter_q <= '0;
      weight_i <= '0;
      weight_q <= '0;
      pending_i <= '0;
      pending_q <= '0;
      sample_i <= '0;
      sample_q <= '0;
      cross_sample_i <= '0;
      cross_sample_q <= '0;
      prev_i <= '0;
      prev_q <= '0;
      product_a <= '0;
      product_b <= '0;
      dll_error <= '0;
      freq_error <= '0;
      power <= '0;
      energy_next <= '0;
    end else if (clear) begin
      sequence_step <= '0;
      filter_i <= '0;
      filter_q <= '0;
      weight_i <= '0;
      weight_q <= '0;
      pending_i <= '0;
      pending_q <= '0;
      sample_i <= '0;
      sample_q <= '0;
      cross_sample_i <= '0;
      cross_sample_q <= '0;
      prev_i <= '0;
      prev_q <= '0;
      product_a <= '0;
      product_b <= '0;
      dll_error <= '0;
      freq_error <= '0;
      power <= '0;
      energy_next <= '0;
    end else begin
      case (sequence_step)
        3'd0: begin
          if (symbol_end) begin
            weight_i <= pending_i;
            weight_q <= pending_q;
            cross_sample_i <= quantised_i;
            cross_sample_q <= quantised_q;
            sequence_step <= 3'd1;
          end
        end
        3'd1: begin
          sample_i <= quantised_i;
          sample_q <= quantised_q;
          filter_i <= filter_new;
          sequence_step <= 3'd2;
        end
        3'd2: begin
          filter_q <= filter_new;
          product_a <= 12'(multiply_a) * 12'(multiply_b);
          product_b <= 12'(multiply_c) * 12'(multiply_d);
          sequence_step <= 3'd3;
        end
        3'd3: begin
          pending_i <= weight_new;
          dll_error <= product_sum;
          product_a <= 12'(multiply_a) * 12'(multiply_b);
          product_b <= 12'(multiply_c) * 12'(multiply_d);
          sequence_step <= 3'd4;
        end
        3'd4: begin
          pending_q <= weight_new;
          freq_error <= product_sum;
          product_a <= 12'(multiply_a) * 12'(multiply_b);
          product_b <= 12'(multiply_c) * 12'(multiply_d);
          prev_i <= sample_i;
          prev_q <= sample_q;
          sequence_step <= 3'd5;
        end
        3'd5: begin
          power <= 11'(product_sum);
          sequence_step <= 3'd6;
        end
        default: begin
          energy_next <= 11'(12'(energy) + energy_step);
          sequence_step <= 3'd0;
        end
      endcase
    end
  end

  // results take effect after the 15th sample following the symbol end
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_count <= '0;
    end else if (clear) begin
      update_count <= '0;
    end else if (input_end) begin
      update_count <= sample_in ? 4'd14 : 4'd15;
    end else if (sample_in && update_count != '0) begin
      update_count <= update_count - 4'd1;
    end
  end

  assign apply = sample_in && (update_count == 4'd1) && !input_end;

  assign freq_rounding = (fll_shift == '0) ? 17'sd0 : (17'sd1 <<< (fll_shift - 4'd1));
  assign freq_step = (17'(freq_error) + freq_rounding) >>> fll_shift;
  assign freq_sum = 18'(signed'(freq)) + 18'(freq_step);
  always_comb begin
    if (freq_sum > 18'sd32767) begin
      freq_next = 16'h7fff;
    end else if (freq_sum < -18'sd32768) begin
      freq_next = 16'h8000;
    end else begin
      freq_next = 16'(freq_sum);
    end
  end
  assign freq_load = apply & fll_enable;

  assign dll_sum = 21'(dll_acc) + 21'(dll_error);
  assign dll_threshold = 21'sd8 <<< dll_shift;
  assign dll_advance = apply && dll_enable && (dll_sum >= dll_threshold);
  assign dll_retard = apply && dll_enable && (dll_sum <= -dll_threshold);

  assign lock_next = (energy_next >= lock_threshold) ? 1'b1 : (energy_next < (lock_threshold >> 1)) ? 1'b0 : locked;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
      locked <= 1'b0;
      dll_acc <= '0;
    end else if (clear) begin
      energy <= '0;
      locked <= 1'b0;
      dll_acc <= '0;
    end else if (apply) begin
      energy <= energy_next;
      locked <= lock_next;
      if (!dll_enable || dll_advance || dll_retard) begin
        dll_acc <= '0;
      end else begin
        dll_acc <= 20'(dll_sum);
      end
    end
  end

endmodule
