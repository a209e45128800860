// IS-95 long-code generator in Galois form: each step multiplies the state
// by x modulo the characteristic polynomial, and the chip is the parity of
// the state under the 42-bit mask. A load replaces the step of its chip.
module long_code_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  input  logic        step,
  input  logic        load,
  input  logic [41:0] load_state,
  input  logic [41:0] mask,
  output logic        chip
);

  // x^35 x^33 x^31 x^27 x^26 x^25 x^22 x^21 x^19 x^18 x^17 x^16 x^10 x^7 x^6 x^5 x^3 x^2 x 1
  localparam logic [41:0] TAPS = 42'h0a8e6f04ef;

  logic [41:0] state;
  logic        clk_state;

  clock_gate u_state_gate (
    .clk       (clk),
    .enable    (~rst_n | load | step),
    .test_en   (test_en),
    .clk_gated (clk_state)
  );

  always_ff @(posedge clk_state or negedge rst_n) begin
    if (!rst_n) begin
      state <= '0;
    end else if (load) begin
      state <= load_state;
    end else begin
      state <= {state[40:0], 1'b0} ^ (state[41] ? TAPS : 42'd0);
    end
  end

  assign chip = ^(state & mask);

endmodule
