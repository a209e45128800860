// Frequency-bin rotator for the half-chip stream. A 16-bit phase accumulator
// restarts at each dwell and indexes a 32-step sine and cosine table; the
// multiply stage gives the rotated sample's sum and difference, which is what
// the despreaders use, with one rounding. Three stages: phase, table and
// multiply-add.
module search_rotator (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic signed [7:0]  in_i,
  input  logic signed [7:0]  in_q,
  input  logic [15:0]        frequency,
  output logic signed [7:0]  out_sum,
  output logic signed [7:0]  out_difference
);

  logic [15:0]        phase;
  logic [15:0]        phase_used;
  logic [4:0]         index;
  logic signed [7:0]  index_i;
  logic signed [7:0]  index_q;
  logic [3:0]         quarter_angle;
  logic [3:0]         quarter_cos;
  logic [3:0]         quarter_sin;
  logic signed [5:0]  cosine;
  logic signed [5:0]  sine;
  logic signed [5:0]  table_u;
  logic signed [5:0]  table_w;
  logic signed [7:0]  table_i;
  logic signed [7:0]  table_q;
  logic signed [14:0] sum_full;
  logic signed [14:0] difference_full;

  // phase
  assign phase_used = in_first ? 16'd0 : phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      index <= '0;
      index_i <= '0;
      index_q <= '0;
    end else begin
      if (in_valid) begin
        phase <= phase_used + frequency;
      end
      index <= phase_used[15:11];
      index_i <= in_i;
      index_q <= in_q;
    end
  end

  // quarter-wave table
  function automatic logic [3:0] quarter_wave(input logic [3:0] angle);
    case (angle)
      4'd0: return 4'd15;
      4'd1: return 4'd15;
      4'd2: return 4'd14;
      4'd3: return 4'd12;
      4'd4: return 4'd11;
      4'd5: return 4'd8;
      4'd6: return 4'd6;
      4'd7: return 4'd3;
      default: return 4'd0;
    endcase
  endfunction

  assign quarter_angle = {1'b0, index[2:0]};
  assign quarter_cos = quarter_wave(quarter_angle);
  assign quarter_sin = quarter_wave(4'd8 - quarter_angle);

  always_comb begin
    case (index[4:3])
      2'd0: begin
        cosine = $signed({2'b00, quarter_cos});
        sine = $signed({2'b00, quarter_sin});
      end
      2'd1: begin
        cosine = -$signed({2'b00, quarter_sin});
        sine = $signed({2'b00, quarter_cos});
      end
      2'd2: begin
        cosine = -$signed({2'b00, quarter_cos});
        sine = -$signed({2'b00, quarter_sin});
      end
      default: begin
        cosine = $signed({2'b00, quarter_sin});
        sine = -$signed({2'b00, quarter_cos});
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_u <= '0;
      table_w <= '0;
      table_i <= '0;
      table_q <= '0;
    end else begin
      table_u <= cosine - sine;
      table_w <= cosine + sine;
      table_i <= index_i;
      table_q <= index_q;
    end
  end

  // multiply-add, products of 8 x 6 bits
  assign sum_full = table_i * table_u + table_q * table_w + 15'sd16;
  assign difference_full = table_i * table_w - table_q * table_u + 15'sd16;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_sum <= '0;
      out_difference <= '0;
    end else begin
      out_sum <= sum_full[12:5];
      out_difference <= difference_full[12:5];
    end
  end

endmodule
