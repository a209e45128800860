// Frame packet output: header, frame information word and the decoded bits,
// 32 to a word, read four bytes at a time from the bit buffer. Words leave
// back to back through one output register.
module vit_packet (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic [1:0]  rate,
  input  logic        bank,
  input  logic        cont,
  input  logic [7:0]  tag,
  input  logic        crc_present,
  input  logic        crc_pass,
  input  logic [8:0]  errors,
  input  logic [7:0]  bit_count,
  input  logic [4:0]  first_byte,

  // bit buffer
  output logic [4:0]  word_byte,
  input  logic [31:0] word_value,

  output logic        frm_valid,
  input  logic        frm_ready,
  output logic [31:0] frm_data,
  output logic        frm_last,
  output logic        crc_failed
);

  import demod_pkg::*;

  logic       active;
  logic [2:0] words_left;
  logic [7:0] bits_left;
  logic [4:0] next_byte;
  logic [2:0] bit_words;
  logic       info_pending;
  logic [1:0] info_rate;
  logic       info_bank;
  logic       info_cont;
  logic       info_crc_present;
  logic       info_crc_pass;
  logic [8:0] info_errors;
  logic [7:0] info_bit_count;

  assign bit_words = 3'((9'(bit_count) + 9'd31) >> 5);
  assign word_byte = next_byte;

  logic [31:0] info_word;
  logic [31:0] bit_mask;
  logic        advance;

  assign info_word = {7'd0, info_errors, info_bit_count, 2'b00, info_cont, info_bank,
                      info_crc_pass, info_crc_present, info_rate};
  assign bit_mask = (bits_left >= 8'd32) ? '1 : ~(32'hFFFF_FFFF >> bits_left);
  assign advance = ~frm_valid | frm_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      words_left <= '0;
      bits_left <= '0;
      next_byte <= '0;
      info_pending <= 1'b0;
      info_rate <= '0;
      info_bank <= 1'b0;
      info_cont <= 1'b0;
      info_crc_present <= 1'b0;
      info_crc_pass <= 1'b0;
      info_errors <= '0;
      info_bit_count <= '0;
      frm_valid <= 1'b0;
      frm_data <= '0;
      frm_last <= 1'b0;
    end else if (start) begin
      active <= 1'b1;
      words_left <= bit_words;
      bits_left <= bit_count;
      next_byte <= first_byte;
      info_pending <= 1'b1;
      info_rate <= rate;
      info_bank <= bank;
      info_cont <= cont;
      info_crc_present <= crc_present;
      info_crc_pass <= crc_present & crc_pass;
      info_errors <= errors;
      info_bit_count <= bit_count;
      frm_valid <= 1'b1;
      frm_data <= result_header(TYPE_FRAME, 10'(bit_words) + 10'd1, {5'd0, tag});
      frm_last <= 1'b0;
    end else if (advance) begin
      if (active) begin
        frm_valid <= 1'b1;
        if (info_pending) begin
          info_pending <= 1'b0;
          frm_data <= info_word;
          frm_last <= (words_left == 3'd0);
          active <= (words_left != 3'd0);
        end else begin
          frm_data <= word_value & bit_mask;
          frm_last <= (words_left == 3'd1);
          active <= (words_left != 3'd1);
          words_left <= words_left - 3'd1;
          bits_left <= (bits_left >= 8'd32) ? bits_left - 8'd32 : 8'd0;
          next_byte <= next_byte + 5'd4;
        end
      end else begin
        frm_valid <= 1'b0;
        frm_last <= 1'b0;
      end
    end
  end

  assign crc_failed = info_crc_present & ~info_crc_pass;

endmodule
