// A group of about six correlators under one register stage of the broadcast
// tree. The stage takes the shared rotator outputs and this group's PN bits
// and feeds them to the group's correlators, so the long wires from the
// shared logic end in a register. Three clock gates keep every correlator
// flop free of load enables: distribution, coherent sums and energies.
module search_group #(
  parameter int SIZE = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_en,
  input  logic                        broadcast_valid,
  input  logic                        broadcast_shift,
  input  logic                        broadcast_energy_shift,
  input  logic signed [7:0]           broadcast_sum0,
  input  logic signed [7:0]           broadcast_difference0,
  input  logic signed [7:0]           broadcast_sum1,
  input  logic signed [7:0]           broadcast_difference1,
  input  logic [SIZE-1:0]             broadcast_pn_i,
  input  logic [SIZE-1:0]             broadcast_pn_q,
  input  logic [3:0][17:0]            chain_in,
  output logic [3:0][17:0]            chain_out,
  input  logic [31:0]                 energy_in,
  output logic [31:0]                 energy_out
);

  logic                 clk_distribution;
  logic                 clk_sum;
  logic                 clk_energy;
  logic                 group_valid;
  logic                 group_shift;
  logic                 group_energy_shift;
  logic signed [7:0]    group_sum0;
  logic signed [7:0]    group_difference0;
  logic signed [7:0]    group_sum1;
  logic signed [7:0]    group_difference1;
  logic [SIZE-1:0]      group_same;
  logic [SIZE-1:0]      group_negate_i;
  logic [SIZE-1:0]      group_negate_q;
  logic [SIZE:0][3:0][17:0] chain;
  logic [SIZE:0][31:0]  energy_chain;

  // group flags, on the free clock so that they return to 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
      group_shift <= 1'b0;
      group_energy_shift <= 1'b0;
    end else begin
      group_valid <= broadcast_valid;
      group_shift <= broadcast_shift;
      group_energy_shift <= broadcast_energy_shift;
    end
  end

  // clock gates
  clock_gate u_distribution_gate (
    .clk       (clk),
    .enable    (broadcast_valid),
    .test_en   (test_en),
    .clk_gated (clk_distribution)
  );

  clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (group_valid | group_shift),
    .test_en   (test_en),
    .clk_gated (clk_sum)
  );

  clock_gate u_energy_gate (
    .clk       (clk),
    .enable    (group_energy_shift),
    .test_en   (test_en),
    .clk_gated (clk_energy)
  );

  // Distribution registers. The PN bits are decoded here, on the way in,
  // so that the correlators' add path starts at a register.
  always_ff @(posedge clk_distribution or negedge rst_n) begin
    if (!rst_n) begin
      group_sum0 <= '0;
      group_difference0 <= '0;
      group_sum1 <= '0;
      group_difference1 <= '0;
      group_same <= '0;
      group_negate_i <= '0;
      group_negate_q <= '0;
    end else begin
      group_sum0 <= broadcast_sum0;
      group_difference0 <= broadcast_difference0;
      group_sum1 <= broadcast_sum1;
      group_difference1 <= broadcast_difference1;
      group_same <= ~(broadcast_pn_i ^ broadcast_pn_q);
      group_negate_i <= broadcast_pn_i;
      group_negate_q <= ~broadcast_pn_q;
    end
  end

  // correlator row
  assign chain[0] = chain_in;
  assign energy_chain[0] = energy_in;

  for (genvar k = 0; k < SIZE; k++) begin : g_correlator
    search_correlator u_correlator (
      .clk_sum     (clk_sum),
      .clk_energy  (clk_energy),
      .rst_n       (rst_n),
      .shift       (group_shift),
      .sum0        (group_sum0),
      .difference0 (group_difference0),
      .sum1        (group_sum1),
      .difference1 (group_difference1),
      .same_chips  (group_same[k]),
      .negate_i    (group_negate_i[k]),
      .negate_q    (group_negate_q[k]),
      .chain_in    (chain[k]),
      .chain_out   (chain[k + 1]),
      .energy_in   (energy_chain[k]),
      .energy_out  (energy_chain[k + 1])
    );
  end

  assign chain_out = chain[SIZE];
  assign energy_out = energy_chain[SIZE];

endmodule
