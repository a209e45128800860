// Bench stand-in for the clock_gate wrapper: a latch that is open while the
// clock is low, as in the kit's gating cell.
module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_en,
  output logic clk_gated
);

  logic enable_latched;

  always_latch begin
    if (!clk) enable_latched = enable | test_en;
  end

  assign clk_gated = clk & enable_latched;

endmodule
