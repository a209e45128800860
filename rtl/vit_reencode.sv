// Post pass: re-encodes the decoded bits of a frame in step order, compares
// each code symbol with the hard decision of its averaged received symbol and
// counts the disagreements. The same bits feed the CRC check.
module vit_reencode (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              start,
  input  logic              cont,
  input  logic [7:0]        first_step,
  input  logic [7:0]        steps,
  input  logic [7:0]        info_bits,
  input  logic [7:0]        checked_bits,
  input  logic [7:0]        history_byte,

  // received step pairs
  input  logic              pair_valid,
  input  logic signed [5:0] pair_first,
  input  logic signed [5:0] pair_second,

  // decoded bits, one byte of the bit buffer
  output logic [4:0]        bit_byte,
  input  logic [7:0]        bit_byte_value,

  // CRC bits
  output logic              crc_bit_valid,
  output logic              crc_bit,
  output logic              crc_check_phase,

  output logic              done,
  output logic [8:0]        errors
);

  localparam logic [8:0] GEN0 = 9'o753;
  localparam logic [8:0] GEN1 = 9'o561;

  logic [7:0] bit_position;
  logic [7:0] next_position;
  logic [7:0] position_byte;
  logic       bit_value;
  logic [7:0] state;
  logic [7:0] step_count;
  logic [8:0] encoder;
  logic       code_first;
  logic       code_second;
  logic       error_first;
  logic       error_second;

  // The byte of the current position is fetched a cycle ahead.
  assign next_position = pair_valid ? bit_position + 8'd1 : bit_position;
  assign bit_byte = next_position[7:3];
  assign bit_value = position_byte[3'd7 - bit_position[2:0]];
  assign encoder = {bit_value, state};
  assign code_first = ^(encoder & GEN0);
  assign code_second = ^(encoder & GEN1);

  // Positive means 0; a zero symbol never counts.
  assign error_first = code_first ? (pair_first > 6'sd0) : (pair_first < 6'sd0);
  assign error_second = code_second ? (pair_second > 6'sd0) : (pair_second < 6'sd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
      step_count <= '0;
      bit_position <= '0;
      position_byte <= '0;
      errors <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      position_byte <= bit_byte_value;
      if (start) begin
        // history bits of steps -8 to -1 sit in one byte, step -1 in bit 0
        for (int i = 0; i < 8; i++) begin
          state[i] <= cont & history_byte[7 - i];
        end
        step_count <= '0;
        bit_position <= first_step;
        errors <= '0;
      end else if (pair_valid) begin
        state <= encoder[8:1];
        step_count <= step_count + 8'd1;
        bit_position <= bit_position + 8'd1;
        errors <= errors + 9'(error_first) + 9'(error_second);
        done <= (step_count + 8'd1 == steps);
      end
    end
  end

  assign crc_bit_valid = pair_valid & (step_count < checked_bits);
  assign crc_bit = bit_value;
  assign crc_check_phase = (step_count >= info_bits);

endmodule
