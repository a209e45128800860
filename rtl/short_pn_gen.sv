// Short PN generator for the I and Q pilot sequences, one chip per step.
// Each register window holds the last 15 chips of its m-sequence, and the
// zero that stretches the period to 32768 chips is shown at chip 32767
// while the windows hold still.
module short_pn_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        step,
  output logic [14:0] chip_index,
  output logic        pn_i,
  output logic        pn_q
);

  logic [14:0] window_i;
  logic [14:0] window_q;
  logic        inserted_zero;
  logic        next_i;
  logic        next_q;

  assign inserted_zero = &chip_index;

  // recurrences i(n) and q(n) over the window x(n-14) .. x(n)
  assign next_i = window_i[14] ^ window_i[9] ^ window_i[7] ^ window_i[6] ^ window_i[5] ^ window_i[1];
  assign next_q = window_q[14] ^ window_q[11] ^ window_q[10] ^ window_q[9] ^ window_q[8] ^ window_q[4] ^ window_q[3] ^ window_q[2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_index <= '0;
      window_i <= 15'h0001;
      window_q <= 15'h0001;
    end else if (step) begin
      chip_index <= chip_index + 15'd1;
      if (chip_index != 15'h7ffe) begin
        window_i <= {window_i[13:0], next_i};
        window_q <= {window_q[13:0], next_q};
      end
    end
  end

  assign pn_i = window_i[0] & ~inserted_zero;
  assign pn_q = window_q[0] & ~inserted_zero;

endmodule
