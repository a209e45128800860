// One searcher correlator: I and Q coherent sums for two frequency bins and
// the two bins' energy registers. The sums add a despread rotated sample on
// each tick of clk_sum, or take the previous correlator's sums when shift is
// high, so a readout walks every sum to the end of the row. The energy pair
// moves one correlator along the row on each tick of clk_energy.
module search_correlator (
  input  logic               clk_sum,
  input  logic               clk_energy,
  input  logic               rst_n,
  input  logic               shift,
  input  logic signed [7:0]  sum0,
  input  logic signed [7:0]  difference0,
  input  logic signed [7:0]  sum1,
  input  logic signed [7:0]  difference1,
  input  logic               same_chips,
  input  logic               negate_i,
  input  logic               negate_q,
  input  logic [3:0][17:0]   chain_in,
  output logic [3:0][17:0]   chain_out,
  input  logic [31:0]        energy_in,
  output logic [31:0]        energy_out
);

  logic signed [7:0]  value_i0;
  logic signed [7:0]  value_q0;
  logic signed [7:0]  value_i1;
  logic signed [7:0]  value_q1;
  logic [3:0][7:0]    value;
  logic [3:0]         negate;
  logic [3:0][17:0]   sums;
  logic [3:0][17:0]   next_sums;

  // despread selection
  assign value_i0 = same_chips ? sum0 : difference0;
  assign value_q0 = same_chips ? difference0 : sum0;
  assign value_i1 = same_chips ? sum1 : difference1;
  assign value_q1 = same_chips ? difference1 : sum1;
  assign value = {value_q1, value_i1, value_q0, value_i0};
  assign negate = {negate_q, negate_i, negate_q, negate_i};

  // one add per sum
  for (genvar k = 0; k < 4; k++) begin : g_sum
    logic [17:0] addend;

    assign addend = {{10{value[k][7] ^ negate[k]}}, value[k] ^ {8{negate[k]}}};
    assign next_sums[k] = shift ? chain_in[k] : sums[k] + addend + {17'd0, negate[k]};
  end

  always_ff @(posedge clk_sum or negedge rst_n) begin
    if (!rst_n) begin
      sums <= '0;
    end else begin
      sums <= next_sums;
    end
  end

  assign chain_out = sums;

  always_ff @(posedge clk_energy or negedge rst_n) begin
    if (!rst_n) begin
      energy_out <= '0;
    end else begin
      energy_out <= energy_in;
    end
  end

endmodule
