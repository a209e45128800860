// Rake receiver: four fingers, each following one path with its own local
// time, and the combiner that deskews, weights and descrambles their
// symbols, extracts power-control decisions and keeps system time on the
// earliest locked path.
module rake
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,

  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,

  input  logic        tb_valid,
  input  logic [19:0] tb_time,
  input  logic        tb_chip,
  input  logic        tb_symbol,
  input  logic        tb_pcg,
  input  logic        tb_frame,
  input  logic        tb_roll,
  input  logic        tb_wrap,
  output logic        slew_adv,
  output logic        slew_ret,

  input  logic        reg_wr_en,
  input  logic        reg_rd_en,
  input  logic [7:0]  reg_addr,
  input  logic [30:0] reg_wdata,
  output logic [30:0] reg_rdata,

  output logic        sym_valid,
  output logic        sym_bank,
  output logic [8:0]  sym_index,
  output logic [7:0]  sym_soft,
  output logic        frame_start,
  output logic        frame_bank,
  output logic [3:0]  frame_rates,
  output logic        frame_cont,

  output logic        pc_valid,
  output logic        pc_decision
);

  logic [3:0]        finger_input_end;
  logic [3:0]        finger_end;
  logic [3:0][19:0]  finger_data;
  logic [3:0][10:0]  finger_number;
  logic [3:0]        finger_combined;
  logic [3:0]        finger_present;
  logic [3:0]        finger_eligible;
  logic [3:0][19:0]  finger_offset;
  logic [3:0][30:0]  finger_rdata;
  logic [30:0]       combiner_rdata;
  logic [3:0]        weight_shift;
  logic              pc_by_leave;

  // The roll and wrap strobes are not needed: every rule here is a
  // crossing of a symbol, PC group or frame boundary.
  logic              unused_strobes;
  assign unused_strobes = tb_roll ^ tb_wrap;

  finger #(
    .ADDRESS_HIGH (REG_BASE_FINGER[7:4] + 4'd0)
  ) u_finger0 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .tb_time       (tb_time),
    .reg_wr_en     (reg_wr_en),
    .reg_rd_en     (reg_rd_en),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (finger_rdata[0]),
    .weight_shift  (weight_shift),
    .input_end     (finger_input_end[0]),
    .symbol_end    (finger_end[0]),
    .symbol_data   (finger_data[0]),
    .symbol_number (finger_number[0]),
    .combined      (finger_combined[0]),
    .present       (finger_present[0]),
    .eligible      (finger_eligible[0]),
    .offset        (finger_offset[0])
  );

  finger #(
    .ADDRESS_HIGH (REG_BASE_FINGER[7:4] + 4'd1)
  ) u_finger1 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .tb_time       (tb_time),
    .reg_wr_en     (reg_wr_en),
    .reg_rd_en     (reg_rd_en),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (finger_rdata[1]),
    .weight_shift  (weight_shift),
    .input_end     (finger_input_end[1]),
    .symbol_end    (finger_end[1]),
    .symbol_data   (finger_data[1]),
    .symbol_number (finger_number[1]),
    .combined      (finger_combined[1]),
    .present       (finger_present[1]),
    .eligible      (finger_eligible[1]),
    .offset        (finger_offset[1])
  );

  finger #(
    .ADDRESS_HIGH (REG_BASE_FINGER[7:4] + 4'd2)
  ) u_finger2 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .tb_time       (tb_time),
    .reg_wr_en     (reg_wr_en),
    .reg_rd_en     (reg_rd_en),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (finger_rdata[2]),
    .weight_shift  (weight_shift),
    .input_end     (finger_input_end[2]),
    .symbol_end    (finger_end[2]),
    .symbol_data   (finger_data[2]),
    .symbol_number (finger_number[2]),
    .combined      (finger_combined[2]),
    .present       (finger_present[2]),
    .eligible      (finger_eligible[2]),
    .offset        (finger_offset[2])
  );

  finger #(
    .ADDRESS_HIGH (REG_BASE_FINGER[7:4] + 4'd3)
  ) u_finger3 (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_en       (test_en),
    .smp_valid     (smp_valid),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .tb_time       (tb_time),
    .reg_wr_en     (reg_wr_en),
    .reg_rd_en     (reg_rd_en),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_rdata     (finger_rdata[3]),
    .weight_shift  (weight_shift),
    .input_end     (finger_input_end[3]),
    .symbol_end    (finger_end[3]),
    .symbol_data   (finger_data[3]),
    .symbol_number (finger_number[3]),
    .combined      (finger_combined[3]),
    .present       (finger_present[3]),
    .eligible      (finger_eligible[3]),
    .offset        (finger_offset[3])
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
    .reg_rdata       (combiner_rdata),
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

  // read data register; each part returns zero outside its own addresses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= finger_rdata[0] | finger_rdata[1] | finger_rdata[2] | finger_rdata[3] | combiner_rdata;
    end
  end

  // A decision made at a symbol end loads four edges after the finger input
  // register took that finger's last on-time sample, which is e0+5.
  assert property (@(posedge clk) disable iff (!rst_n) (pc_valid && !pc_by_leave) |-> $past(finger_input_end != '0, 4))
    else $error("rake: power-control decision not at e0+5");

endmodule
