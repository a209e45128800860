// Decoded bit buffer, 256 bits indexed by trellis step modulo 256. The bit of
// step n is bit 7 - (n mod 8) of byte (n div 8) mod 32. Bytes sit in four
// lanes by their index modulo 4, so four consecutive bytes from any byte take
// one 8-way select per lane and a rotation.
module vit_bits (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  // the decoder's enable, taken into this unit's own gates
  input  logic        core_enable,

  // traceback writes, steps 2 index and 2 index + 1
  input  logic        pair_write,
  input  logic [6:0]  pair_index,
  input  logic [1:0]  pair_bits,

  // traced start state for steps -8 to -1
  input  logic        history_write,
  input  logic [7:0]  history_state,

  // bytes word_byte to word_byte + 3, the first in bits 31:24
  input  logic [4:0]  word_byte,
  output logic [31:0] word_value
);

  // Byte 4 row + lane sits at bits 8 i + 7:8 i of one flat vector,
  // i = 8 lane + row, so that every front end names its flops alike.
  logic [255:0] lane_byte;

  logic [1:0] pair_lane;
  logic [2:0] pair_row;
  logic [2:0] pair_bit;

  assign pair_lane = pair_index[3:2];
  assign pair_row = pair_index[6:4];
  assign pair_bit = 3'd7 - {pair_index[1:0], 1'b0};

  // buffer clock
  logic clk_buffer;

  clock_gate u_buffer_gate (
    .clk       (clk),
    .enable    (~rst_n | (core_enable & (pair_write | history_write))),
    .test_en   (test_en),
    .clk_gated (clk_buffer)
  );

  always_ff @(posedge clk_buffer or negedge rst_n) begin
    if (!rst_n) begin
      lane_byte <= '0;
    end else begin
      if (pair_write) begin
        for (int lane = 0; lane < 4; lane++) begin
          for (int row = 0; row < 8; row++) begin
            for (int b = 0; b < 8; b++) begin
              if (pair_lane == 2'(lane) && pair_row == 3'(row) && pair_bit == 3'(b)) begin
                lane_byte[8 * (8 * lane + row) + b] <= pair_bits[0];
              end
              if (pair_lane == 2'(lane) && pair_row == 3'(row) && pair_bit - 3'd1 == 3'(b)) begin
                lane_byte[8 * (8 * lane + row) + b] <= pair_bits[1];
              end
            end
          end
        end
      end
      if (history_write) begin
        for (int i = 0; i < 8; i++) begin
          lane_byte[8 * (8 * 3 + 7) + i] <= history_state[7 - i];
        end
      end
    end
  end

  // Lane l holds word byte (l - word_byte) mod 4, from the next row when it wrapped.
  logic [7:0] lane_out [4];
  logic [2:0] lane_row [4];

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_row[lane] = word_byte[4:2] + 3'(lane < int'(word_byte[1:0]));
      lane_out[lane] = '0;
      for (int row = 0; row < 8; row++) begin
        if (lane_row[lane] == 3'(row)) begin
          lane_out[lane] = lane_byte[8 * (8 * lane + row) +: 8];
        end
      end
    end
    for (int m = 0; m < 4; m++) begin
      word_value[31 - 8 * m -: 8] = lane_out[word_byte[1:0] + 2'(m)];
    end
  end

endmodule
