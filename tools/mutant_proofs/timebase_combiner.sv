// Time base and combiner joined as in demod and rake: the combiner sees the
// time base's strobes, and its slew requests go back to the time base. Every
// other input is free.
module timebase_combiner
  import demod_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  input  logic              smp_valid,
  input  logic              preset_en,
  input  logic [19:0]       preset_time,

  input  logic              reg_wr_en,
  input  logic              reg_rd_en,
  input  logic [7:0]        reg_addr,
  input  logic [30:0]       reg_wdata,
  output logic [30:0]       reg_rdata,

  input  logic [3:0]        finger_end,
  input  logic [3:0][19:0]  finger_data,
  input  logic [3:0][10:0]  finger_number,
  input  logic [3:0]        finger_combined,
  input  logic [3:0]        finger_present,
  input  logic [3:0]        finger_eligible,
  input  logic [3:0][19:0]  finger_offset,
  output logic [3:0]        weight_shift,

  output logic              tb_valid,
  output logic [19:0]       tb_time,
  output logic              tb_chip,
  output logic              tb_symbol,
  output logic              tb_pcg,
  output logic              tb_frame,
  output logic              tb_roll,
  output logic              tb_wrap,

  output logic              sym_valid,
  output logic              sym_bank,
  output logic [8:0]        sym_index,
  output logic [7:0]        sym_soft,
  output logic              frame_start,
  output logic              frame_bank,
  output logic [3:0]        frame_rates,
  output logic              frame_cont,

  output logic              pc_valid,
  output logic              pc_decision,
  output logic              pc_by_leave
);

  logic slew_adv;
  logic slew_ret;

  timebase u_timebase (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .preset_en   (preset_en),
    .preset_time (preset_time),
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

  combiner u_combiner (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_en         (test_en),
    .smp_valid       (smp_valid),
    .tb_valid        (tb_valid),
    .tb_time         (tb_time),
    .tb_chip         (tb_chip),
    .tb_symbol       (tb_symbol),
    .tb_pcg          (tb_pcg),
    .tb_frame        (tb_frame),
    .reg_wr_en       (reg_wr_en),
    .reg_rd_en       (reg_rd_en),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .finger_end      (finger_end),
    .finger_data     (finger_data),
    .finger_number   (finger_number),
    .finger_combined (finger_combined),
    .finger_present  (finger_present),
    .finger_eligible (finger_eligible),
    .finger_offset   (finger_offset),
    .weight_shift    (weight_shift),
    .slew_adv        (slew_adv),
    .slew_ret        (slew_ret),
    .sym_valid       (sym_valid),
    .sym_bank        (sym_bank),
    .sym_index       (sym_index),
    .sym_soft        (sym_soft),
    .frame_start     (frame_start),
    .frame_bank      (frame_bank),
    .frame_rates     (frame_rates),
    .frame_cont      (frame_cont),
    .pc_valid        (pc_valid),
    .pc_decision     (pc_decision),
    .pc_by_leave     (pc_by_leave)
  );

endmodule
