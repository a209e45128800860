// Decode sequencer, CRC check and frame packet joined as in the decoder.
// The packet is the only reader of the CRC result. The CRC bits and every
// input of the sequencer are free.
module decoder_crc_path (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        go,
  input  logic [1:0]  go_rate,
  input  logic        go_bank,
  input  logic        go_cont,
  input  logic        go_new_stream,
  input  logic [7:0]  go_tag,
  input  logic [7:0]  best_state,
  input  logic        traceback_busy,
  input  logic        post_done,
  input  logic [4:0]  post_word_byte,
  input  logic        packet_done,

  input  logic        crc_bit_valid,
  input  logic        crc_bit,
  input  logic        crc_check_phase,

  input  logic [8:0]  symbol_errors,
  input  logic [31:0] word_value,
  output logic [4:0]  word_byte,
  output logic        frm_valid,
  input  logic        frm_ready,
  output logic [31:0] frm_data,
  output logic        frm_last,
  output logic        crc_failed
);

  logic       post_start;
  logic       packet_start;
  logic [7:0] packet_bit_count;
  logic [4:0] packet_first_byte;
  logic [4:0] packet_word_byte;
  logic [1:0] decode_rate;
  logic       decode_bank;
  logic       decode_cont;
  logic       crc_present;
  logic       crc_pass;

  vit_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .go                (go),
    .rate              (go_rate),
    .bank              (go_bank),
    .cont              (go_cont),
    .new_stream        (go_new_stream),
    .burst_start       (),
    .burst_base        (),
    .burst_words       (),
    .burst_to_table    (),
    .table_load        (),
    .sm_read_en        (),
    .sm_read_addr      (),
    .read_first_step   (),
    .read_after_preset (),
    .preset_en         (),
    .preset_word       (),
    .preset_zero       (),
    .acs_valid         (),
    .acs_cycle         (),
    .load_valid        (),
    .load_cycle        (),
    .write_valid       (),
    .write_cycle       (),
    .write_step        (),
    .best_state        (best_state),
    .traceback_busy    (traceback_busy),
    .traceback_start   (),
    .traceback_state   (),
    .traceback_step    (),
    .traceback_length  (),
    .traceback_history (),
    .post_start        (post_start),
    .post_first_step   (),
    .post_steps        (),
    .post_info_bits    (),
    .post_checked_bits (),
    .post_done         (post_done),
    .post_word_byte    (post_word_byte),
    .packet_word_byte  (packet_word_byte),
    .word_byte         (word_byte),
    .packet_start      (packet_start),
    .packet_bit_count  (packet_bit_count),
    .packet_first_byte (packet_first_byte),
    .decode_rate       (decode_rate),
    .decode_bank       (decode_bank),
    .decode_cont       (decode_cont),
    .crc_present       (crc_present),
    .packet_done       (packet_done)
  );

  crc_check u_crc (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (post_start),
    .full_rate   (decode_rate == 2'd0),
    .bit_valid   (crc_bit_valid),
    .bit_value   (crc_bit),
    .check_phase (crc_check_phase),
    .pass        (crc_pass)
  );

  vit_packet u_packet (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (packet_start),
    .rate        (decode_rate),
    .bank        (decode_bank),
    .cont        (decode_cont),
    .tag         (go_tag),
    .crc_present (crc_present),
    .crc_pass    (crc_pass),
    .errors      (symbol_errors),
    .bit_count   (packet_bit_count),
    .first_byte  (packet_first_byte),
    .word_byte   (packet_word_byte),
    .word_value  (word_value),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frm_data    (frm_data),
    .frm_last    (frm_last),
    .crc_failed  (crc_failed)
  );

endmodule
