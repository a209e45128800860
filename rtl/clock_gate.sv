// Integrated clock gate, the kit's latch-based cell with a test enable.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic clk_gated
);

  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_en),
    .GCLK (clk_gated)
  );

endmodule
