// Receive partition of the handset modem: sample FIFO, searcher, four rake
// fingers with their combiner, deinterleaver and Viterbi decoder, with
// in-band command and result streams. Units sit west to east in the order
// the samples flow, and every unit hangs on one register bus.
module demod #(
  parameter int NUM_CORRELATORS = 16
) (
  // clocks and control
  input  logic        clk_pll,
  input  logic        clk_ref,
  input  logic        clk_rx,
  input  logic        clk_scan,
  input  logic        rst_n,
  input  logic        rx_rst_n,
  input  logic        pll_sel,
  output logic        pll_ack,

  // samples
  input  logic [7:0]  rx_i,
  input  logic [7:0]  rx_q,

  // command stream
  input  logic        cmd_valid,
  input  logic [31:0] cmd_data,
  output logic        cmd_ready,

  // result stream
  output logic        res_valid,
  output logic [31:0] res_data,
  input  logic        res_ready,

  // power control
  output logic        pc_strobe,
  output logic        pc_bit,

  // test
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic        clk_mux;
  logic        clk_core;
  logic        clk_rx_int;
  logic        core_rst_n;
  logic        rx_side_rst_n;
  logic        mux_sel_pll;
  logic        pop_enable;
  logic        port_hold;
  logic        pll_active;

  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic        fifo_overflow;
  logic        fifo_rx_lost;

  logic        tb_valid;
  logic [19:0] tb_time;
  logic        tb_chip;
  logic        tb_symbol;
  logic        tb_pcg;
  logic        tb_frame;
  logic        tb_roll;
  logic        tb_wrap;
  logic        time_preset_en;
  logic [19:0] time_preset;
  logic        slew_adv;
  logic        slew_ret;

  logic        reg_wr_en;
  logic        reg_rd_en;
  logic [7:0]  reg_addr;
  logic [30:0] reg_wdata;
  logic [30:0] reg_rdata;
  logic [30:0] global_rdata;
  logic [30:0] searcher_rdata;
  logic [30:0] rake_rdata;
  logic [30:0] decoder_rdata;

  logic        di_req;
  logic        di_we;
  logic [8:0]  di_addr;
  logic [15:0] di_wdata;
  logic        di_gnt;
  logic        di_rvalid;
  logic [15:0] di_rdata;
  logic        se_req;
  logic [8:0]  se_addr;
  logic        se_gnt;
  logic        se_rvalid;
  logic [31:0] se_rdata;

  logic        rpl_valid;
  logic        rpl_ready;
  logic [31:0] rpl_data;
  logic        rpl_last;
  logic        evt_valid;
  logic        evt_ready;
  logic [31:0] evt_data;
  logic        evt_last;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [31:0] rpt_data;
  logic        rpt_last;
  logic        frm_valid;
  logic        frm_ready;
  logic [31:0] frm_data;
  logic        frm_last;

  logic        drop_event;
  logic [9:0]  drop_words;
  logic [1:0]  drop_reason;
  logic        searcher_busy;
  logic        decoder_busy;

  logic        sym_valid;
  logic        sym_bank;
  logic [8:0]  sym_index;
  logic [7:0]  sym_soft;
  logic        frame_start;
  logic        frame_bank;
  logic [3:0]  frame_rates;
  logic        frame_cont;
  logic        pc_valid;
  logic        pc_decision;

  // clock sources and resets
  clock_mux_glitchfree u_clk_mux (
    .clk_pll     (clk_pll),
    .clk_ref     (clk_ref),
    .rst_n       (rst_n),
    .sel_pll     (mux_sel_pll),
    .clk_out     (clk_mux),
    .pll_ack     (pll_ack)
  );

  clock_mux_test u_clk_core_test_mux (
    .clk_func    (clk_mux),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_mode),
    .clk_out     (clk_core)
  );

  clock_mux_test u_clk_rx_test_mux (
    .clk_func    (clk_rx),
    .clk_scan    (clk_scan),
    .scan_mode   (scan_mode),
    .clk_out     (clk_rx_int)
  );

  reset_sync u_core_reset_sync (
    .clk         (clk_core),
    .rst_n_in    (rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (core_rst_n)
  );

  reset_sync u_rx_reset_sync (
    .clk         (clk_rx_int),
    .rst_n_in    (rx_rst_n),
    .scan_mode   (scan_mode),
    .rst_n_out   (rx_side_rst_n)
  );

  clock_switch u_clock_switch (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .pll_sel     (pll_sel),
    .pll_ack     (pll_ack),
    .mux_sel_pll (mux_sel_pll),
    .pop_enable  (pop_enable),
    .port_hold   (port_hold),
    .pll_active  (pll_active)
  );

  // receive side
  rx_fifo u_rx_fifo (
    .clk_wr      (clk_rx_int),
    .rst_wr_n    (rx_side_rst_n),
    .wr_i        (rx_i),
    .wr_q        (rx_q),
    .clk_rd      (clk_core),
    .rst_rd_n    (core_rst_n),
    .pop_enable  (pop_enable),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .overflow    (fifo_overflow),
    .rx_lost     (fifo_rx_lost)
  );

  timebase u_timebase (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .smp_valid   (smp_valid),
    .preset_en   (time_preset_en),
    .preset_time (time_preset),
    .slew_adv    (slew_adv),
    .slew_ret    (slew_ret),
    .tb_valid    (tb_valid),
    .tb_time     (tb_time),
    .tb_chip     (tb_chip),
    .tb_symbol   (tb_symbol),
    .tb_pcg      (tb_pcg),
    .tb_frame    (tb_frame),
    .tb_roll     (tb_roll),
    .tb_wrap     (tb_wrap)
  );

  // command side
  cmd_port u_cmd_port (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .port_hold   (port_hold),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready),
    .reg_wr_en   (reg_wr_en),
    .reg_rd_en   (reg_rd_en),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .di_req      (di_req),
    .di_we       (di_we),
    .di_addr     (di_addr),
    .di_wdata    (di_wdata),
    .di_gnt      (di_gnt),
    .di_rvalid   (di_rvalid),
    .di_rdata    (di_rdata),
    .se_req      (se_req),
    .se_addr     (se_addr),
    .se_gnt      (se_gnt),
    .se_rvalid   (se_rvalid),
    .se_rdata    (se_rdata),
    .rpl_valid   (rpl_valid),
    .rpl_ready   (rpl_ready),
    .rpl_data    (rpl_data),
    .rpl_last    (rpl_last),
    .drop_event  (drop_event),
    .drop_words  (drop_words),
    .drop_reason (drop_reason)
  );

  // Every unit returns zero for addresses outside its own range.
  assign reg_rdata = global_rdata | searcher_rdata | rake_rdata | decoder_rdata;

  reg_file u_reg_file (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .reg_wr_en      (reg_wr_en),
    .reg_rd_en      (reg_rd_en),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (global_rdata),
    .tb_time        (tb_time),
    .time_preset_en (time_preset_en),
    .time_preset    (time_preset),
    .fifo_overflow  (fifo_overflow),
    .fifo_rx_lost   (fifo_rx_lost),
    .drop_event     (drop_event),
    .drop_words     (drop_words),
    .drop_reason    (drop_reason),
    .pll_active     (pll_active),
    .searcher_busy  (searcher_busy),
    .decoder_busy   (decoder_busy),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .evt_last       (evt_last)
  );

  // searcher, under the energy memory in the west third
  searcher #(
    .NUM_CORRELATORS (NUM_CORRELATORS)
  ) u_searcher (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .scan_mode   (scan_mode),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .tb_valid    (tb_valid),
    .tb_time     (tb_time),
    .tb_chip     (tb_chip),
    .reg_wr_en   (reg_wr_en),
    .reg_rd_en   (reg_rd_en),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (searcher_rdata),
    .se_req      (se_req),
    .se_addr     (se_addr),
    .se_gnt      (se_gnt),
    .se_rvalid   (se_rvalid),
    .se_rdata    (se_rdata),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last),
    .busy        (searcher_busy)
  );

  // fingers and combiner in the centre
  rake u_rake (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .tb_valid    (tb_valid),
    .tb_time     (tb_time),
    .tb_chip     (tb_chip),
    .tb_symbol   (tb_symbol),
    .tb_pcg      (tb_pcg),
    .tb_frame    (tb_frame),
    .tb_roll     (tb_roll),
    .tb_wrap     (tb_wrap),
    .slew_adv    (slew_adv),
    .slew_ret    (slew_ret),
    .reg_wr_en   (reg_wr_en),
    .reg_rd_en   (reg_rd_en),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (rake_rdata),
    .sym_valid   (sym_valid),
    .sym_bank    (sym_bank),
    .sym_index   (sym_index),
    .sym_soft    (sym_soft),
    .frame_start (frame_start),
    .frame_bank  (frame_bank),
    .frame_rates (frame_rates),
    .frame_cont  (frame_cont),
    .pc_valid    (pc_valid),
    .pc_decision (pc_decision)
  );

  // deinterleaver and Viterbi decoder in the east
  decoder u_decoder (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .scan_mode   (scan_mode),
    .reg_wr_en   (reg_wr_en),
    .reg_rd_en   (reg_rd_en),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (decoder_rdata),
    .sym_valid   (sym_valid),
    .sym_bank    (sym_bank),
    .sym_index   (sym_index),
    .sym_soft    (sym_soft),
    .frame_start (frame_start),
    .frame_bank  (frame_bank),
    .frame_rates (frame_rates),
    .frame_cont  (frame_cont),
    .di_req      (di_req),
    .di_we       (di_we),
    .di_addr     (di_addr),
    .di_wdata    (di_wdata),
    .di_gnt      (di_gnt),
    .di_rvalid   (di_rvalid),
    .di_rdata    (di_rdata),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frm_data    (frm_data),
    .frm_last    (frm_last),
    .busy        (decoder_busy)
  );

  // east edge
  res_port u_res_port (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .port_hold   (port_hold),
    .rpl_valid   (rpl_valid),
    .rpl_ready   (rpl_ready),
    .rpl_data    (rpl_data),
    .rpl_last    (rpl_last),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .evt_last    (evt_last),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frm_data    (frm_data),
    .frm_last    (frm_last),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready)
  );

  pc_port u_pc_port (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .pc_valid    (pc_valid),
    .pc_decision (pc_decision),
    .pc_strobe   (pc_strobe),
    .pc_bit      (pc_bit)
  );

  // Scan chains are stitched after placement; the RTL only reserves the ports.
  assign scan_out = '0;

endmodule
