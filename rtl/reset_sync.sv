// Reset synchroniser: asserted asynchronously, released after two clk edges.
// In scan mode the port reset drives the domain directly, so the tester
// controls it.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic released;

  sync_cell u_release (
    .clk   (clk),
    .rst_n (rst_n_in),
    .d     (1'b1),
    .q     (released)
  );

  assign rst_n_out = scan_mode ? rst_n_in : released;

endmodule
