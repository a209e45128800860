// Glitch-free mux between clk_pll and clk_ref. Each source has an enable
// stage, a two-flop synchroniser on its falling edge, which turns on only once
// the other stage is seen off, so one source stops low before the other
// starts. rst_n never clears a running stage: a stage is cleared only after a
// count of the requested source, taken in reset while its own source is not
// requested, which recovers a source that stopped with its stage on.
module clock_mux_glitchfree (
  input  logic clk_pll,
  input  logic clk_ref,
  input  logic rst_n,
  input  logic sel_pll,
  output logic clk_out,
  output logic pll_ack
);

  // A running clk_pll turns its stage off within 3 of its own cycles
  // (25 ns) and a running clk_ref within 3 of its own (153 ns), so each clear
  // waits several times that long.
  localparam int PLL_CLEAR_CYCLES = 4;
  localparam int REF_CLEAR_CYCLES = 32;

  logic                        clk_pll_inv;
  logic                        clk_ref_inv;
  logic                        pll_request;
  logic                        ref_request;
  logic                        pll_enable;
  logic                        ref_enable;
  logic                        pll_gated_n;
  logic                        ref_gated_n;
  logic                        pll_count_run;
  logic                        ref_count_run;
  logic [PLL_CLEAR_CYCLES-1:0] pll_clear_count;
  logic [REF_CLEAR_CYCLES-1:0] ref_clear_count;
  logic                        pll_stage_clear_n;
  logic                        ref_stage_clear_n;
  logic                        pll_enable_seen;

  // falling-edge clocks of the stages
  sg13g2_inv_1 u_pll_inv (
    .A (clk_pll),
    .Y (clk_pll_inv)
  );

  sg13g2_inv_1 u_ref_inv (
    .A (clk_ref),
    .Y (clk_ref_inv)
  );

  // enable stages, cross-coupled
  assign pll_request = sel_pll & ~ref_enable;
  assign ref_request = ~sel_pll & ~pll_enable;

  sync_cell u_pll_stage (
    .clk   (clk_pll_inv),
    .rst_n (pll_stage_clear_n),
    .d     (pll_request),
    .q     (pll_enable)
  );

  sync_cell u_ref_stage (
    .clk   (clk_ref_inv),
    .rst_n (ref_stage_clear_n),
    .d     (ref_request),
    .q     (ref_enable)
  );

  // Output gates are kit cells by name, so that synthesis cannot fold them
  // into a mux cell that glitches when its select moves. NAND-NAND rather
  // than AND-OR, so that each edge of a source passes one falling and one
  // rising stage and keeps its half period to a few ps at clk_out. The OR
  // gate of AND-OR, slow to fall, took tens of ps off one clk_pll phase.
  sg13g2_nand2_1 u_pll_gate (
    .A (clk_pll),
    .B (pll_enable),
    .Y (pll_gated_n)
  );

  sg13g2_nand2_1 u_ref_gate (
    .A (clk_ref),
    .B (ref_enable),
    .Y (ref_gated_n)
  );

  sg13g2_nand2_1 u_out_gate (
    .A (ref_gated_n),
    .B (pll_gated_n),
    .Y (clk_out)
  );

  // Counted clears. Each count is a shift register of ones, held at zero
  // unless rst_n is low and its stage's source is not requested, and clocked
  // by the requested source. A shift register rather than a counter, so
  // that it also starts cleanly from an unknown state at power-up.
  assign pll_count_run = ~rst_n & ~sel_pll;
  assign ref_count_run = ~rst_n & sel_pll;

  always_ff @(posedge clk_ref or negedge pll_count_run) begin
    if (!pll_count_run) begin
      pll_clear_count <= '0;
    end else begin
      pll_clear_count <= {pll_clear_count[PLL_CLEAR_CYCLES-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk_pll or negedge ref_count_run) begin
    if (!ref_count_run) begin
      ref_clear_count <= '0;
    end else begin
      ref_clear_count <= {ref_clear_count[REF_CLEAR_CYCLES-2:0], 1'b1};
    end
  end

  assign pll_stage_clear_n = ~pll_clear_count[PLL_CLEAR_CYCLES-1];
  assign ref_stage_clear_n = ~ref_clear_count[REF_CLEAR_CYCLES-1];

  // Acknowledge on clk_ref: clk_pll enabled and clk_ref disabled. It shares
  // the PLL stage's clear, so rst_n alone never moves it.
  sync_cell u_ack_sync (
    .clk   (clk_ref),
    .rst_n (pll_stage_clear_n),
    .d     (pll_enable),
    .q     (pll_enable_seen)
  );

  always_ff @(posedge clk_ref or negedge pll_stage_clear_n) begin
    if (!pll_stage_clear_n) begin
      pll_ack <= 1'b0;
    end else begin
      pll_ack <= pll_enable_seen & ~ref_enable;
    end
  end

endmodule
