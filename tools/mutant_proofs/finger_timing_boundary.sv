// A finger's local time with its late PN seen only where the chip-boundary
// flag stands beside it, which is the only place where the datapath uses it
// (the datapath proof of finger_datapath_149 shows that).
module finger_timing_boundary (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [19:0] tb_time,
  input  logic        enable,
  input  logic        dll_enable,
  input  logic [5:0]  walsh_code,
  input  logic        assign_write,
  input  logic [19:0] target,
  input  logic        locked,
  input  logic        dll_advance,
  input  logic        dll_retard,

  output logic        chip_boundary,
  output logic        chip_ontime,
  output logic        chip_first,
  output logic        chip_last,
  output logic        walsh_bit,
  output logic        pn_i,
  output logic        pn_q,
  output logic        pn_prev_i_boundary,
  output logic        pn_prev_q,
  output logic [10:0] symbol_number,
  output logic        slewing,
  output logic [19:0] offset,
  output logic        eligible_early,
  output logic        combined,
  output logic        present
);

  logic pn_prev_i;

  finger_timing u_timing (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .tb_time        (tb_time),
    .enable         (enable),
    .dll_enable     (dll_enable),
    .walsh_code     (walsh_code),
    .assign_write   (assign_write),
    .target         (target),
    .locked         (locked),
    .dll_advance    (dll_advance),
    .dll_retard     (dll_retard),
    .chip_boundary  (chip_boundary),
    .chip_ontime    (chip_ontime),
    .chip_first     (chip_first),
    .chip_last      (chip_last),
    .walsh_bit      (walsh_bit),
    .pn_i           (pn_i),
    .pn_q           (pn_q),
    .pn_prev_i      (pn_prev_i),
    .pn_prev_q      (pn_prev_q),
    .symbol_number  (symbol_number),
    .slewing        (slewing),
    .offset         (offset),
    .eligible_early (eligible_early),
    .combined       (combined),
    .present        (present)
  );

  assign pn_prev_i_boundary = pn_prev_i & chip_boundary;

endmodule
