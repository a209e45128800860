// Pilot searcher: NUM_CORRELATORS correlators test consecutive half-chip
// offsets at two frequency bins, with a double dwell per offset, over 512
// offsets per sweep. Rotated half-chip samples and PN bits reach the
// correlators through one register stage per group; a shared squarer reads
// the dwells out, writes the energy memory (SE) and ranks the offsets for the
// search report.
module searcher #(
  parameter int NUM_CORRELATORS = 24
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        scan_mode,

  // samples and time
  input  logic        smp_valid,
  input  logic [7:0]  smp_i,
  input  logic [7:0]  smp_q,
  input  logic        tb_valid,
  input  logic [19:0] tb_time,
  input  logic        tb_chip,

  // registers
  input  logic        reg_wr_en,
  input  logic        reg_rd_en,
  input  logic [7:0]  reg_addr,
  input  logic [30:0] reg_wdata,
  output logic [30:0] reg_rdata,

  // energy memory reads by command
  input  logic        se_req,
  input  logic [8:0]  se_addr,
  output logic        se_gnt,
  output logic        se_rvalid,
  output logic [31:0] se_rdata,

  // search report
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic [31:0] rpt_data,
  output logic        rpt_last,

  output logic        busy
);

  localparam int GROUPS = (NUM_CORRELATORS + 5) / 6;

  logic               enable;
  logic               continuous;
  logic               start_request;
  logic [14:0]        window;
  logic [8:0]         dwell1;
  logic [8:0]         dwell2;
  logic [15:0]        threshold;
  logic [15:0]        frequency0;
  logic [15:0]        frequency1;

  logic signed [7:0]  sample_i;
  logic signed [7:0]  sample_q;
  logic               rotate_valid;
  logic               rotate_first;
  logic [2:0]         valid_pipe;
  logic signed [7:0]  sum0;
  logic signed [7:0]  difference0;
  logic signed [7:0]  sum1;
  logic signed [7:0]  difference1;
  logic [NUM_CORRELATORS-1:0] pn_i;
  logic [NUM_CORRELATORS-1:0] pn_q;
  logic               broadcast_valid;
  logic               broadcast_shift;
  logic               broadcast_energy_shift;

  logic               drain_start;
  logic               drain_second;
  logic               drain_flush;
  logic [3:0]         drain_scale;
  logic signed [9:0]  pass_base;
  logic               drain_busy;
  logic               any_pass;

  logic               sweep_start;
  logic               sweep_end;
  logic [19:0]        start_time;
  logic [12:0]        sweep_count;
  logic               report_taken;

  logic [GROUPS:0][3:0][17:0] chain;
  logic [GROUPS:0][31:0]      energy_chain;
  logic [31:0]        energy_head;

  logic               write_valid;
  logic [8:0]         write_address;
  logic [31:0]        write_data;
  logic [3:0][15:0]   best_energy;
  logic [3:0]         best_bin;
  logic [3:0][8:0]    best_offset;
  logic [9:0]         pass_count;

  logic               ram_enable;
  logic [8:0]         ram_address;
  logic [31:0]        ram_rdata;
  logic [1:0]         read_pipe;

  // registers
  search_regs u_regs (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_wr_en      (reg_wr_en),
    .reg_rd_en      (reg_rd_en),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .enable         (enable),
    .continuous     (continuous),
    .start_request  (start_request),
    .window         (window),
    .dwell1         (dwell1),
    .dwell2         (dwell2),
    .threshold      (threshold),
    .frequency0     (frequency0),
    .frequency1     (frequency1),
    .busy           (busy),
    .report_waiting (rpt_valid),
    .sweep_count    (sweep_count)
  );

  // sample register, aligned with tb_valid and tb_time
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_i <= '0;
      sample_q <= '0;
    end else if (smp_valid) begin
      sample_i <= smp_i;
      sample_q <= smp_q;
    end
  end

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
    .broadcast_pn_i (pn_i),
    .broadcast_pn_q (pn_q),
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
    .report_waiting (rpt_valid),
    .report_taken   (report_taken),
    .busy           (busy)
  );

  // frequency bins
  search_rotator u_rotator0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (rotate_valid),
    .in_first       (rotate_first),
    .in_i           (sample_i),
    .in_q           (sample_q),
    .frequency      (frequency0),
    .out_sum        (sum0),
    .out_difference (difference0)
  );

  search_rotator u_rotator1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (rotate_valid),
    .in_first       (rotate_first),
    .in_i           (sample_i),
    .in_q           (sample_q),
    .frequency      (frequency1),
    .out_sum        (sum1),
    .out_difference (difference1)
  );

  // rotator outputs, PN bits and this flag form the shared broadcast stage
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], rotate_valid};
    end
  end

  assign broadcast_valid = valid_pipe[2];

  // correlator groups in a row, the coherent and energy chains running
  // from correlator 0 to the last one
  assign chain[0] = '0;
  assign energy_chain[0] = energy_head;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam int FIRST = (g * NUM_CORRELATORS) / GROUPS;
    localparam int LAST = ((g + 1) * NUM_CORRELATORS) / GROUPS;

    search_group #(
      .SIZE (LAST - FIRST)
    ) u_group (
      .clk                    (clk),
      .rst_n                  (rst_n),
      .test_en                (test_en),
      .broadcast_valid        (broadcast_valid),
      .broadcast_shift        (broadcast_shift),
      .broadcast_energy_shift (broadcast_energy_shift),
      .broadcast_sum0         (sum0),
      .broadcast_difference0  (difference0),
      .broadcast_sum1         (sum1),
      .broadcast_difference1  (difference1),
      .broadcast_pn_i         (pn_i[LAST-1:FIRST]),
      .broadcast_pn_q         (pn_q[LAST-1:FIRST]),
      .chain_in               (chain[g]),
      .chain_out              (chain[g + 1]),
      .energy_in              (energy_chain[g]),
      .energy_out             (energy_chain[g + 1])
    );
  end

  // shared squarer and readout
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
    .chain_tail             (chain[GROUPS]),
    .energy_tail            (energy_chain[GROUPS]),
    .energy_head            (energy_head),
    .write_valid            (write_valid),
    .write_address          (write_address),
    .write_data             (write_data),
    .best_energy            (best_energy),
    .best_bin               (best_bin),
    .best_offset            (best_offset),
    .pass_count             (pass_count)
  );

  search_report u_report (
    .clk         (clk),
    .rst_n       (rst_n),
    .load        (sweep_end),
    .sweep_count (sweep_count),
    .start_time  (start_time),
    .pass_count  (pass_count),
    .best_energy (best_energy),
    .best_bin    (best_bin),
    .best_offset (best_offset),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last),
    .taken       (report_taken)
  );

  // energy memory: searcher writes first, command reads in free cycles
  assign se_gnt = ~write_valid;
  assign ram_enable = write_valid | se_req;
  assign ram_address = write_valid ? write_address : se_addr;

  sram_se u_se_ram (
    .clk       (clk),
    .scan_mode (scan_mode),
    .en        (ram_enable),
    .we        (write_valid),
    .addr      (ram_address),
    .wdata     (write_data),
    .rdata     (ram_rdata)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= {read_pipe[0], se_req & ~write_valid};
    end
  end

  assign se_rvalid = read_pipe[1];
  assign se_rdata = ram_rdata;

  // The broadcast carries either a sample or a readout shift, never both.
  assert property (@(posedge clk) disable iff (!rst_n) !(broadcast_valid & broadcast_shift))
    else $error("searcher broadcast of a sample during a readout shift");

endmodule
