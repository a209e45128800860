// Test clock mux: clk_scan replaces the functional clock in scan mode.
// A kit mux cell is used by name so that synthesis keeps one cell at the
// root of the tree.
module clock_mux_test (
  input  logic clk_func,
  input  logic clk_scan,
  input  logic scan_mode,
  output logic clk_out
);

  sg13g2_mux2_2 u_cell (
    .A0 (clk_func),
    .A1 (clk_scan),
    .S  (scan_mode),
    .X  (clk_out)
  );

endmodule
