// Two radix-4 add-compare-select butterflies, eight new states per cycle.
// Both butterflies are wired for state group 0: the metric layout presents
// the inputs of every other group in the order that makes this right, and
// the regroup stage moves each output to its real state. The path from the
// metric capture registers to the new-metric registers is one cycle.
module vit_acs (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         valid,
  input  logic [4:0]   cycle,
  input  logic [95:0]  metrics_in,
  // metric h at bits 7 h + 6:7 h
  input  logic [111:0] table_metric,

  // output i = 4 b + u at bits 12 i + 11:12 i and 2 i + 1:2 i
  output logic [95:0]  new_metric,
  output logic [15:0]  decision
);

  localparam logic [11:0] SPREAD_BOUND = 12'd1520;

  // Hypothesis {c0, c1, c0', c1'} of input j towards output u' for group 0.
  function automatic logic [3:0] hypothesis(input logic [1:0] output_index,
                                            input logic [1:0] input_index);
    logic u2;
    logic u1;
    logic x1;
    logic x0;
    u2 = output_index[1];
    u1 = output_index[0];
    x1 = input_index[1];
    x0 = input_index[0];
    return {u1 ^ x1 ^ x0, u1 ^ x0, u2 ^ u1 ^ x1, u2 ^ x1};
  endfunction

  logic [11:0] candidate [2][4][4];
  logic [11:0] difference [2][4][4][4];
  logic        beats [2][4][4][4];
  logic        wins [2][4][4];
  logic        input_offset [2][2];
  logic [11:0] chosen [2][4];
  logic [1:0]  chosen_input [2][4];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      // dx of group a = {c4, b, c3, c2, c1, c0}
      input_offset[b][1] = cycle[4] ^ cycle[2] ^ cycle[1];
      input_offset[b][0] = b[0] ^ cycle[0];

      for (int u = 0; u < 4; u++) begin
        for (int j = 0; j < 4; j++) begin
          candidate[b][u][j] = metrics_in[48 * b + 12 * j +: 12]
                               + {5'd0, table_metric[7 * int'(hypothesis(2'(u), 2'(j))) +: 7]};
        end

        // Modulo compare; a tie goes to the lower predecessor j XOR dx.
        for (int j = 0; j < 4; j++) begin
          for (int k = 0; k < 4; k++) begin
            difference[b][u][j][k] = candidate[b][u][j] - candidate[b][u][k];
            beats[b][u][j][k] = 1'b0;
          end
        end
        for (int j = 0; j < 4; j++) begin
          for (int k = j + 1; k < 4; k++) begin
            beats[b][u][j][k] = difference[b][u][j][k][11]
                                | ((difference[b][u][j][k] == 12'd0)
                                   & ~input_offset[b][((j ^ k) == 1) ? 0 : 1]);
            beats[b][u][k][j] = ~beats[b][u][j][k];
          end
        end
        for (int j = 0; j < 4; j++) begin
          wins[b][u][j] = 1'b1;
          for (int k = 0; k < 4; k++) begin
            if (k != j) begin
              wins[b][u][j] = wins[b][u][j] & beats[b][u][j][k];
            end
          end
        end

        chosen[b][u] = '0;
        chosen_input[b][u] = '0;
        for (int j = 0; j < 4; j++) begin
          chosen[b][u] = chosen[b][u] | (candidate[b][u][j] & {12{wins[b][u][j]}});
          chosen_input[b][u] = chosen_input[b][u] | (2'(j) & {2{wins[b][u][j]}});
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      new_metric <= 96'd0;
      decision <= 16'd0;
    end else begin
      if (valid) begin
        for (int b = 0; b < 2; b++) begin
          for (int u = 0; u < 4; u++) begin
            new_metric[12 * (4 * b + u) +: 12] <= chosen[b][u];
            decision[2 * (4 * b + u) +: 2] <= chosen_input[b][u] ^ {input_offset[b][1], input_offset[b][0]};
          end
        end
      end
    end
  end

  // spread bound
  for (genvar b = 0; b < 2; b++) begin : g_butterfly
    for (genvar u = 0; u < 4; u++) begin : g_output
      for (genvar j = 0; j < 4; j++) begin : g_input
        a_spread: assert property (@(posedge clk) disable iff (!rst_n)
            valid |-> (12'(candidate[b][u][j] - chosen[b][u]) <= SPREAD_BOUND))
          else $error("vit_acs: candidate spread above %0d in cycle %0d", SPREAD_BOUND, cycle);
      end
    end
  end

endmodule
