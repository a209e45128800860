// Sample datapath of one finger, on the finger's gated clock: NCO and
// rotator, PN and Walsh despreading, and the early-minus-late, pilot and
// data correlators. A sample is registered here one edge after its FIFO read and
// leaves the accumulators three edges later; the data correlator takes the
// pilot weight chip by chip, so its final value at the symbol end is the
// weighted soft value of the symbol.
module finger_datapath (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,

  input  logic               sample_in,
  input  logic [7:0]         smp_i,
  input  logic [7:0]         smp_q,
  input  logic [15:0]        freq,

  input  logic               chip_boundary,
  input  logic               chip_ontime,
  input  logic               chip_first,
  input  logic               chip_last,
  input  logic               walsh_bit,
  input  logic               pn_i,
  input  logic               pn_q,
  input  logic               pn_prev_i,
  input  logic               pn_prev_q,
  input  logic signed [3:0]  weight_i,
  input  logic signed [3:0]  weight_q,

  output logic               input_end,
  output logic               symbol_end,
  output logic signed [15:0] pilot_i,
  output logic signed [15:0] pilot_q,
  output logic signed [15:0] cross_i,
  output logic signed [15:0] cross_q,
  output logic signed [19:0] data
);

  logic [19:0]        phase;
  logic [19:0]        phase_now;
  logic [5:0]         table_index;
  logic [4:0]         table_direct;
  logic [4:0]         table_mirror;
  logic signed [5:0]  cos_now;
  logic signed [5:0]  sin_now;

  // stage 1
  logic               valid1;
  logic signed [7:0]  x_i;
  logic signed [7:0]  x_q;
  logic signed [5:0]  cos1;
  logic signed [5:0]  sin1;

  // stage 2
  logic               valid2;
  logic signed [12:0] product_ic;
  logic signed [12:0] product_qs;
  logic signed [12:0] product_qc;
  logic signed [12:0] product_is;
  logic               boundary2;
  logic               ontime2;
  logic               first2;
  logic               last2;
  logic               walsh2;
  logic [1:0]         pn2;
  logic [1:0]         pn_late2;

  // stage 3
  logic               valid3;
  logic signed [13:0] sum_i;
  logic signed [13:0] sum_q;
  logic signed [8:0]  rot_i;
  logic signed [8:0]  rot_q;
  logic               boundary3;
  logic               ontime3;
  logic               first3;
  logic               last3;
  logic [1:0]         pn3;
  logic [1:0]         pn_late3;
  logic signed [4:0]  coef_u;
  logic signed [4:0]  coef_v;
  logic signed [4:0]  coef_u_next;
  logic signed [4:0]  coef_v_next;

  // stage 4 terms
  logic signed [9:0]  pilot_term_i;
  logic signed [9:0]  pilot_term_q;
  logic signed [1:0]  cross_a;
  logic signed [1:0]  cross_b;
  logic signed [9:0]  cross_term_i;
  logic signed [9:0]  cross_term_q;
  logic signed [13:0] data_term;

  // quarter-wave table, t(m) = round(31 cos(2 pi (m + 0.5) / 64))
  function automatic logic [4:0] quarter_wave(input logic [3:0] m);
    case (m)
      4'd0:  return 5'd31;
      4'd1:  return 5'd31;
      4'd2:  return 5'd30;
      4'd3:  return 5'd29;
      4'd4:  return 5'd28;
      4'd5:  return 5'd27;
      4'd6:  return 5'd25;
      4'd7:  return 5'd23;
      4'd8:  return 5'd21;
      4'd9:  return 5'd18;
      4'd10: return 5'd16;
      4'd11: return 5'd13;
      4'd12: return 5'd10;
      4'd13: return 5'd8;
      4'd14: return 5'd5;
      default: return 5'd2;
    endcase
  endfunction

  // c * r for c in -1, 0, 1
  function automatic logic signed [9:0] scaled(input logic signed [1:0] c, input logic signed [8:0] r);
    case (c)
      2'sd1:   return 10'(r);
      -2'sd1:  return -10'(r);
      default: return 10'sd0;
    endcase
  endfunction

  // r * (a - j b) with a, b = +-1 (PN bit 1 is -1)
  function automatic logic signed [9:0] despread_re(input logic signed [8:0] ri, input logic signed [8:0] rq, input logic [1:0] pn);
    logic signed [9:0] term_a;
    logic signed [9:0] term_b;
    term_a = pn[1] ? -10'(ri) : 10'(ri);
    term_b = pn[0] ? -10'(rq) : 10'(rq);
    return term_a + term_b;
  endfunction

  function automatic logic signed [9:0] despread_im(input logic signed [8:0] ri, input logic signed [8:0] rq, input logic [1:0] pn);
    logic signed [9:0] term_a;
    logic signed [9:0] term_b;
    term_a = pn[1] ? -10'(rq) : 10'(rq);
    term_b = pn[0] ? 10'(ri) : -10'(ri);
    return term_a + term_b;
  endfunction

  // NCO; the first sample after an enable starts at phase 0
  assign phase_now = clear ? '0 : phase;
  assign table_index = phase_now[19:14];
  assign table_direct = quarter_wave(table_index[3:0]);
  assign table_mirror = quarter_wave(~table_index[3:0]);

  always_comb begin
    case (table_index[5:4])
      2'd0: begin
        cos_now = signed'({1'b0, table_direct});
        sin_now = signed'({1'b0, table_mirror});
      end
      2'd1: begin
        cos_now = -signed'({1'b0, table_mirror});
        sin_now = signed'({1'b0, table_direct});
      end
      2'd2: begin
        cos_now = -signed'({1'b0, table_direct});
        sin_now = -signed'({1'b0, table_mirror});
      end
      default: begin
        cos_now = signed'({1'b0, table_mirror});
        sin_now = -signed'({1'b0, table_direct});
      end
    endcase
  end

  // stage 1: input register, one edge after the FIFO read
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      valid1 <= 1'b0;
      x_i <= '0;
      x_q <= '0;
      cos1 <= '0;
      sin1 <= '0;
    end else begin
      valid1 <= sample_in;
      if (sample_in) begin
        phase <= phase_now + {{4{freq[15]}}, freq};
        x_i <= signed'(smp_i);
        x_q <= signed'(smp_q);
        cos1 <= cos_now;
        sin1 <= sin_now;
      end else begin
        phase <= phase_now;
      end
    end
  end

  assign input_end = valid1 & chip_ontime & chip_last;

  // stage 2: rotator products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      product_ic <= '0;
      product_qs <= '0;
      product_qc <= '0;
      product_is <= '0;
      boundary2 <= 1'b0;
      ontime2 <= 1'b0;
      first2 <= 1'b0;
      last2 <= 1'b0;
      walsh2 <= 1'b0;
      pn2 <= '0;
      pn_late2 <= '0;
    end else begin
      valid2 <= valid1 & ~clear;
      if (valid1) begin
        product_ic <= 13'(x_i) * 13'(cos1);
        product_qs <= 13'(x_q) * 13'(sin1);
        product_qc <= 13'(x_q) * 13'(cos1);
        product_is <= 13'(x_i) * 13'(sin1);
        boundary2 <= chip_boundary;
        ontime2 <= chip_ontime;
        first2 <= chip_first;
        last2 <= chip_last;
        walsh2 <= walsh_bit;
        pn2 <= {pn_i, pn_q};
        pn_late2 <= {pn_prev_i, pn_prev_q};
      end
    end
  end

  // weight terms of the chip: U = w (a Gi - b Gq), V = w (b Gi + a Gq)
  always_comb begin
    coef_u_next = (pn2[1] ? -5'(weight_i) : 5'(weight_i)) - (pn2[0] ? -5'(weight_q) : 5'(weight_q));
    coef_v_next = (pn2[0] ? -5'(weight_i) : 5'(weight_i)) + (pn2[1] ? -5'(weight_q) : 5'(weight_q));
    if (walsh2) begin
      coef_u_next = -coef_u_next;
      coef_v_next = -coef_v_next;
    end
  end

  // stage 3: rotated sample
  assign sum_i = 14'(product_ic) + 14'(product_qs);
  assign sum_q = 14'(product_qc) - 14'(product_is);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid3 <= 1'b0;
      rot_i <= '0;
      rot_q <= '0;
      boundary3 <= 1'b0;
      ontime3 <= 1'b0;
      first3 <= 1'b0;
      last3 <= 1'b0;
      pn3 <= '0;
      pn_late3 <= '0;
      coef_u <= '0;
      coef_v <= '0;
    end else begin
      valid3 <= valid2 & ~clear;
      if (valid2) begin
        rot_i <= 9'(sum_i >>> 5);
        rot_q <= 9'(sum_q >>> 5);
        boundary3 <= boundary2;
        ontime3 <= ontime2;
        first3 <= first2;
        last3 <= last2;
        pn3 <= pn2;
        pn_late3 <= pn_late2;
        coef_u <= coef_u_next;
        coef_v <= coef_v_next;
      end
    end
  end

  // stage 4: correlators
  assign pilot_term_i = despread_re(rot_i, rot_q, pn3);
  assign pilot_term_q = despread_im(rot_i, rot_q, pn3);

  // (early - late) / 2: coefficients (a(c) - a(c-1)) / 2 = pn(c-1) - pn(c)
  assign cross_a = 2'(signed'({1'b0, pn_late3[1]})) - 2'(signed'({1'b0, pn3[1]}));
  assign cross_b = 2'(signed'({1'b0, pn_late3[0]})) - 2'(signed'({1'b0, pn3[0]}));
  assign cross_term_i = scaled(cross_a, rot_i) + scaled(cross_b, rot_q);
  assign cross_term_q = scaled(cross_a, rot_q) - scaled(cross_b, rot_i);

  assign data_term = 14'(rot_i) * 14'(coef_u) + 14'(rot_q) * 14'(coef_v);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_end <= 1'b0;
      pilot_i <= '0;
      pilot_q <= '0;
      cross_i <= '0;
      cross_q <= '0;
      data <= '0;
    end else if (clear) begin
      symbol_end <= 1'b0;
      pilot_i <= '0;
      pilot_q <= '0;
      cross_i <= '0;
      cross_q <= '0;
      data <= '0;
    end else begin
      symbol_end <= valid3 & ontime3 & last3;
      if (valid3 && boundary3) begin
        cross_i <= (first3 ? 16'sd0 : cross_i) + 16'(cross_term_i);
        cross_q <= (first3 ? 16'sd0 : cross_q) + 16'(cross_term_q);
      end
      if (valid3 && ontime3) begin
        pilot_i <= (first3 ? 16'sd0 : pilot_i) + 16'(pilot_term_i);
        pilot_q <= (first3 ? 16'sd0 : pilot_q) + 16'(pilot_term_q);
        data <= (first3 ? 20'sd0 : data) + 20'(data_term);
      end
    end
  end

endmodule
