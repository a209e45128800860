// Sweep control and readout joined as in the searcher. The correlator row's
// tails, the registers, the test enable and the report handshake are free
// inputs.
module search_control_drain #(
  parameter int NUM_CORRELATORS = 24
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_en,

  input  logic                       tb_valid,
  input  logic [19:0]                tb_time,
  input  logic                       enable,
  input  logic                       continuous,
  input  logic                       start_request,
  input  logic [14:0]                window,
  input  logic [8:0]                 dwell1,
  input  logic [8:0]                 dwell2,
  input  logic [15:0]                threshold,
  input  logic                       report_waiting,
  input  logic                       report_taken,

  output logic                       rotate_valid,
  output logic                       rotate_first,
  output logic [NUM_CORRELATORS-1:0] broadcast_pn_i,
  output logic [NUM_CORRELATORS-1:0] broadcast_pn_q,
  output logic                       sweep_start,
  output logic                       sweep_end,
  output logic [19:0]                start_time,
  output logic [12:0]                sweep_count,
  output logic                       busy,

  output logic                       broadcast_shift,
  output logic                       broadcast_energy_shift,
  input  logic [3:0][17:0]           chain_tail,
  input  logic [31:0]                energy_tail,
  output logic [31:0]                energy_head,
  output logic                       write_valid,
  output logic [8:0]                 write_address,
  output logic [31:0]                write_data,
  output logic [3:0][15:0]           best_energy,
  output logic [3:0]                 best_bin,
  output logic [3:0][8:0]            best_offset,
  output logic [9:0]                 pass_count
);

  logic              drain_start;
  logic              drain_second;
  logic              drain_flush;
  logic [3:0]        drain_scale;
  logic signed [9:0] pass_base;
  logic              drain_busy;
  logic              any_pass;

  search_control #(
    .NUM_CORRELATORS (NUM_CORRELATORS)
  ) u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .tb_valid       (tb_valid),
    .tb_time        (tb_time),
    .enable         (enable),
    .continuous     (continuous),
    .start_request  (start_request),
    .window         (window),
    .dwell1         (dwell1),
    .dwell2         (dwell2),
    .rotate_valid   (rotate_valid),
    .rotate_first   (rotate_first),
    .broadcast_pn_i (broadcast_pn_i),
    .broadcast_pn_q (broadcast_pn_q),
    .drain_start    (drain_start),
    .drain_second   (drain_second),
    .drain_flush    (drain_flush),
    .drain_scale    (drain_scale),
    .pass_base      (pass_base),
    .drain_busy     (drain_busy),
    .any_pass       (any_pass),
    .sweep_start    (sweep_start),
    .sweep_end      (sweep_end),
    .start_time     (start_time),
    .sweep_count    (sweep_count),
    .report_waiting (report_waiting),
    .report_taken   (report_taken),
    .busy           (busy)
  );

  search_drain #(
    .NUM_CORRELATORS (NUM_CORRELATORS)
  ) u_drain (
    .clk                    (clk),
    .rst_n                  (rst_n),
    .test_en                (test_en),
    .start                  (drain_start),
    .second                 (drain_second),
    .flush                  (drain_flush),
    .scale                  (drain_scale),
    .pass_base              (pass_base),
    .threshold              (threshold),
    .sweep_start            (sweep_start),
    .busy                   (drain_busy),
    .any_pass               (any_pass),
    .broadcast_shift        (broadcast_shift),
    .broadcast_energy_shift (broadcast_energy_shift),
    .chain_tail             (chain_tail),
    .energy_tail            (energy_tail),
    .energy_head            (energy_head),
    .write_valid            (write_valid),
    .write_address          (write_address),
    .write_data             (write_data),
    .best_energy            (best_energy),
    .best_bin               (best_bin),
    .best_offset            (best_offset),
    .pass_count             (pass_count)
  );

endmodule
