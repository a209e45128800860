// Deinterleaver and Viterbi decoder unit. The deinterleaver and the registers
// run on the free clock; the decoder core runs on a gated clock that is open
// while a decode request runs. Each rate of a request passes through branch
// metrics, the two-butterfly ACS with its metric and path memories, traceback,
// re-encoding and CRC check, and leaves as one frame packet.
module decoder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        scan_mode,

  // register bus
  input  logic        reg_wr_en,
  input  logic        reg_rd_en,
  input  logic [7:0]  reg_addr,
  input  logic [30:0] reg_wdata,
  output logic [30:0] reg_rdata,

  // combiner symbols and frame starts
  input  logic        sym_valid,
  input  logic        sym_bank,
  input  logic [8:0]  sym_index,
  input  logic [7:0]  sym_soft,
  input  logic        frame_start,
  input  logic        frame_bank,
  input  logic [3:0]  frame_rates,
  input  logic        frame_cont,

  // command accesses to the deinterleaver
  input  logic        di_req,
  input  logic        di_we,
  input  logic [8:0]  di_addr,
  input  logic [15:0] di_wdata,
  output logic        di_gnt,
  output logic        di_rvalid,
  output logic [15:0] di_rdata,

  // frame packets
  output logic        frm_valid,
  input  logic        frm_ready,
  output logic [31:0] frm_data,
  output logic        frm_last,

  output logic        busy
);

  // requests
  logic       core_enable;
  logic       go;
  logic [1:0] go_rate;
  logic       go_bank;
  logic       go_cont;
  logic       go_new_stream;
  logic [7:0] go_tag;
  logic       packet_done;
  logic       packet_crc_failed;

  assign packet_done = frm_valid & frm_ready & frm_last;

  decoder_regs u_regs (
    .clk               (clk),
    .rst_n             (rst_n),
    .reg_wr_en         (reg_wr_en),
    .reg_rd_en         (reg_rd_en),
    .reg_addr          (reg_addr),
    .reg_wdata         (reg_wdata),
    .reg_rdata         (reg_rdata),
    .frame_start       (frame_start),
    .frame_bank        (frame_bank),
    .frame_rates       (frame_rates),
    .frame_cont        (frame_cont),
    .core_enable       (core_enable),
    .go                (go),
    .go_rate           (go_rate),
    .go_bank           (go_bank),
    .go_cont           (go_cont),
    .go_new_stream     (go_new_stream),
    .go_tag            (go_tag),
    .packet_done       (packet_done),
    .packet_crc_failed (packet_crc_failed),
    .busy              (busy)
  );

  logic clk_core;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (core_enable),
    .test_en   (test_en),
    .clk_gated (clk_core)
  );

  // deinterleaver, south-west corner
  logic        di_read_en;
  logic [8:0]  di_read_addr;
  logic [15:0] di_read_data;

  deinterleaver u_deint (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .sym_valid (sym_valid),
    .sym_bank  (sym_bank),
    .sym_index (sym_index),
    .sym_soft  (sym_soft),
    .di_req    (di_req),
    .di_we     (di_we),
    .di_addr   (di_addr),
    .di_wdata  (di_wdata),
    .di_gnt    (di_gnt),
    .di_rvalid (di_rvalid),
    .di_rdata  (di_rdata),
    .read_en   (di_read_en),
    .read_addr (di_read_addr),
    .read_data (di_read_data)
  );

  // sequencing
  logic        burst_start;
  logic [7:0]  burst_base;
  logic [7:0]  burst_words;
  logic        burst_to_table;
  logic        table_load;
  logic        sm_read_en;
  logic [7:0]  sm_read_addr;
  logic        read_first_step;
  logic        read_after_preset;
  logic        preset_en;
  logic [4:0]  preset_word;
  logic        preset_zero;
  logic        acs_valid;
  logic [4:0]  acs_cycle;
  logic        load_valid;
  logic [4:0]  load_cycle;
  logic        write_valid;
  logic [4:0]  write_cycle;
  logic [6:0]  write_step;
  logic [7:0]  best_state;
  logic        traceback_busy;
  logic        traceback_start;
  logic [7:0]  traceback_state;
  logic [6:0]  traceback_step;
  logic [5:0]  traceback_length;
  logic        traceback_history;
  logic        post_start;
  logic [7:0]  post_first_step;
  logic [7:0]  post_steps;
  logic [7:0]  post_info_bits;
  logic [7:0]  post_checked_bits;
  logic        post_done;
  logic [4:0]  post_word_byte;
  logic [4:0]  packet_word_byte;
  logic [4:0]  word_byte;
  logic        packet_start;
  logic [7:0]  packet_bit_count;
  logic [4:0]  packet_first_byte;
  logic [1:0]  decode_rate;
  logic        decode_bank;
  logic        decode_cont;
  logic        crc_present;

  vit_control u_control (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .go                (go),
    .rate              (go_rate),
    .bank              (go_bank),
    .cont              (go_cont),
    .new_stream        (go_new_stream),
    .burst_start       (burst_start),
    .burst_base        (burst_base),
    .burst_words       (burst_words),
    .burst_to_table    (burst_to_table),
    .table_load        (table_load),
    .sm_read_en        (sm_read_en),
    .sm_read_addr      (sm_read_addr),
    .read_first_step   (read_first_step),
    .read_after_preset (read_after_preset),
    .preset_en         (preset_en),
    .preset_word       (preset_word),
    .preset_zero       (preset_zero),
    .acs_valid         (acs_valid),
    .acs_cycle         (acs_cycle),
    .load_valid        (load_valid),
    .load_cycle        (load_cycle),
    .write_valid       (write_valid),
    .write_cycle       (write_cycle),
    .write_step        (write_step),
    .best_state        (best_state),
    .traceback_busy    (traceback_busy),
    .traceback_start   (traceback_start),
    .traceback_state   (traceback_state),
    .traceback_step    (traceback_step),
    .traceback_length  (traceback_length),
    .traceback_history (traceback_history),
    .post_start        (post_start),
    .post_first_step   (post_first_step),
    .post_steps        (post_steps),
    .post_info_bits    (post_info_bits),
    .post_checked_bits (post_checked_bits),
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

  // branch metrics
  logic              pair_valid;
  logic signed [5:0] pair_first;
  logic signed [5:0] pair_second;
  logic [111:0]      table_metric;

  vit_branch u_branch (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .clk_free       (clk),
    .core_enable    (core_enable),
    .rate           (decode_rate),
    .bank           (decode_bank),
    .burst_start    (burst_start),
    .burst_base     (burst_base),
    .burst_words    (burst_words),
    .burst_to_table (burst_to_table),
    .table_load     (table_load),
    .read_en        (di_read_en),
    .read_addr      (di_read_addr),
    .read_data      (di_read_data),
    .pair_valid     (pair_valid),
    .pair_first     (pair_first),
    .pair_second    (pair_second),
    .table_metric   (table_metric)
  );

  // metric memory and ACS, east half centre
  logic [95:0] sm_read_data;
  logic        sm_write_en;
  logic [7:0]  sm_write_addr;
  logic [95:0] sm_write_data;

  vit_metric u_metric (
    .clk               (clk_core),
    .rst_n             (rst_n),
    .scan_mode         (scan_mode),
    .read_en           (sm_read_en),
    .read_addr         (sm_read_addr),
    .read_data         (sm_read_data),
    .write_en          (sm_write_en),
    .write_addr        (sm_write_addr),
    .write_data        (sm_write_data),
    .preset_en         (preset_en),
    .preset_word       (preset_word),
    .preset_zero       (preset_zero),
    .read_first_step   (read_first_step),
    .read_after_preset (read_after_preset)
  );

  logic [95:0] new_metric;
  logic [15:0] decision;

  vit_acs u_acs (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .valid        (acs_valid),
    .cycle        (acs_cycle),
    .metrics_in   (sm_read_data),
    .table_metric (table_metric),
    .new_metric   (new_metric),
    .decision     (decision)
  );

  logic [15:0] state_decision;

  // The regroup buffer and the bit buffer run on the free clock behind
  // gates of their own that take the decoder's enable in, so that no gate
  // stands behind the decoder's.
  vit_regroup u_regroup (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (test_en),
    .core_enable    (core_enable),
    .load_valid     (load_valid),
    .load_cycle     (load_cycle),
    .new_metric     (new_metric),
    .decision       (decision),
    .state_decision (state_decision),
    .write_valid    (write_valid),
    .write_cycle    (write_cycle),
    .write_region   (write_step[0]),
    .sm_write_en    (sm_write_en),
    .sm_write_addr  (sm_write_addr),
    .sm_write_data  (sm_write_data)
  );

  vit_best u_best (
    .clk          (clk_core),
    .rst_n        (rst_n),
    .load_valid   (load_valid),
    .load_cycle   (load_cycle),
    .new_metric   (new_metric),
    .best_state   (best_state)
  );

  // path memory and traceback, south channel
  logic        pm_read_en;
  logic [8:0]  pm_read_addr;
  logic [63:0] pm_read_data;
  logic [6:0]  pm_read_step;
  logic        pair_write;
  logic [6:0]  pair_index;
  logic [1:0]  pair_bits;
  logic        history_write;
  logic [7:0]  history_state;

  vit_path u_path (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .load_valid     (load_valid),
    .load_cycle     (load_cycle),
    .state_decision (state_decision),
    .write_valid    (write_valid),
    .write_cycle    (write_cycle),
    .write_step     (write_step),
    .read_en        (pm_read_en),
    .read_addr      (pm_read_addr),
    .read_data      (pm_read_data),
    .read_step      (pm_read_step)
  );

  vit_traceback u_traceback (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .start         (traceback_start),
    .start_state   (traceback_state),
    .start_step    (traceback_step),
    .length        (traceback_length),
    .write_history (traceback_history),
    .busy          (traceback_busy),
    .read_en       (pm_read_en),
    .read_addr     (pm_read_addr),
    .read_data     (pm_read_data),
    .read_step     (pm_read_step),
    .pair_write    (pair_write),
    .pair_index    (pair_index),
    .pair_bits     (pair_bits),
    .history_write (history_write),
    .history_state (history_state)
  );

  // decoded bits
  logic [31:0] word_value;

  vit_bits u_bits (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .core_enable   (core_enable),
    .pair_write    (pair_write),
    .pair_index    (pair_index),
    .pair_bits     (pair_bits),
    .history_write (history_write),
    .history_state (history_state),
    .word_byte     (word_byte),
    .word_value    (word_value)
  );

  // post pass
  logic       crc_bit_valid;
  logic       crc_bit;
  logic       crc_check_phase;
  logic       crc_pass;
  logic [8:0] symbol_errors;

  vit_reencode u_reencode (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .start           (post_start),
    .cont            (decode_cont),
    .first_step      (post_first_step),
    .steps           (post_steps),
    .info_bits       (post_info_bits),
    .checked_bits    (post_checked_bits),
    .history_byte    (word_value[31:24]),
    .pair_valid      (pair_valid),
    .pair_first      (pair_first),
    .pair_second     (pair_second),
    .bit_byte        (post_word_byte),
    .bit_byte_value  (word_value[31:24]),
    .crc_bit_valid   (crc_bit_valid),
    .crc_bit         (crc_bit),
    .crc_check_phase (crc_check_phase),
    .done            (post_done),
    .errors          (symbol_errors)
  );

  crc_check u_crc (
    .clk         (clk_core),
    .rst_n       (rst_n),
    .start       (post_start),
    .full_rate   (decode_rate == 2'd0),
    .bit_valid   (crc_bit_valid),
    .bit_value   (crc_bit),
    .check_phase (crc_check_phase),
    .pass        (crc_pass)
  );

  // frame packets
  vit_packet u_packet (
    .clk         (clk_core),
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
    .crc_failed  (packet_crc_failed)
  );

endmodule
