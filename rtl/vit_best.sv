// Finds the state with the smallest metric after each double step, the lower
// state number on a tie. Eight new metrics per cycle go through a compare tree
// with one compare per stage; the result of a double step is ready four
// cycles after its last metrics leave the ACS.
module vit_best (
  input  logic        clk,
  input  logic        rst_n,

  // ACS outputs in butterfly order, stage 3, output i at bits 12 i + 11:12 i
  input  logic        load_valid,
  input  logic [4:0]  load_cycle,
  input  logic [95:0] new_metric,

  output logic [7:0]  best_state
);

  function automatic logic better(input logic [11:0] metric_a, input logic [7:0] state_a,
                                  input logic [11:0] metric_b, input logic [7:0] state_b);
    logic [11:0] difference;
    difference = metric_a - metric_b;
    return difference[11] | ((difference == 12'd0) & (state_a < state_b));
  endfunction

  // Output u' of butterfly b is state 64 (u' XOR du) + a, a = {c4, b, c3, c2, c1, c0}.
  logic [7:0] state_number [8];
  logic [1:0] output_offset [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      output_offset[b][1] = b[0] ^ load_cycle[3] ^ load_cycle[2] ^ load_cycle[1];
      output_offset[b][0] = load_cycle[3] ^ load_cycle[2] ^ load_cycle[0];
      for (int u = 0; u < 4; u++) begin
        state_number[4 * b + u] = {2'(u) ^ output_offset[b], load_cycle[4], b[0], load_cycle[3:0]};
      end
    end
  end

  // stage A: 8 to 4
  logic        a_valid;
  logic        a_first;
  logic [11:0] a_metric [4];
  logic [7:0]  a_state [4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_first <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        a_metric[i] <= '0;
        a_state[i] <= '0;
      end
    end else begin
      a_valid <= load_valid;
      a_first <= load_cycle == 5'd0;
      for (int i = 0; i < 4; i++) begin
        if (better(new_metric[12 * (i + 4) +: 12], state_number[i + 4], new_metric[12 * i +: 12], state_number[i])) begin
          a_metric[i] <= new_metric[12 * (i + 4) +: 12];
          a_state[i] <= state_number[i + 4];
        end else begin
          a_metric[i] <= new_metric[12 * i +: 12];
          a_state[i] <= state_number[i];
        end
      end
    end
  end

  // stage B: 4 to 2
  logic        b_valid;
  logic        b_first;
  logic [11:0] b_metric [2];
  logic [7:0]  b_state [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_valid <= 1'b0;
      b_first <= 1'b0;
      for (int i = 0; i < 2; i++) begin
        b_metric[i] <= '0;
        b_state[i] <= '0;
      end
    end else begin
      b_valid <= a_valid;
      b_first <= a_first;
      for (int i = 0; i < 2; i++) begin
        if (better(a_metric[i + 2], a_state[i + 2], a_metric[i], a_state[i])) begin
          b_metric[i] <= a_metric[i + 2];
          b_state[i] <= a_state[i + 2];
        end else begin
          b_metric[i] <= a_metric[i];
          b_state[i] <= a_state[i];
        end
      end
    end
  end

  // stage C: 2 to 1
  logic        c_valid;
  logic        c_first;
  logic [11:0] c_metric;
  logic [7:0]  c_state;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      c_valid <= 1'b0;
      c_first <= 1'b0;
      c_metric <= '0;
      c_state <= '0;
    end else begin
      c_valid <= b_valid;
      c_first <= b_first;
      if (better(b_metric[1], b_state[1], b_metric[0], b_state[0])) begin
        c_metric <= b_metric[1];
        c_state <= b_state[1];
      end else begin
        c_metric <= b_metric[0];
        c_state <= b_state[0];
      end
    end
  end

  // stage D: running best of the double step
  logic [11:0] best_metric;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_metric <= '0;
      best_state <= '0;
    end else if (c_valid) begin
      if (c_first || better(c_metric, c_state, best_metric, best_state)) begin
        best_metric <= c_metric;
        best_state <= c_state;
      end
    end
  end

endmodule
