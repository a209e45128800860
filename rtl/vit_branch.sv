// Reads received symbols from the deinterleaver in bursts, adds the repeats
// of each code symbol, averages and saturates them to 6 bits. In table mode
// the two step pairs of a burst are held for the next double step and turned
// into the 16 double-step branch metrics at table_load; in stream mode every
// step pair goes to the post pass.
module vit_branch (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              test_en,
  // free clock and the decoder's enable, so that no gate stands behind another
  input  logic              clk_free,
  input  logic              core_enable,
  input  logic [1:0]        rate,
  input  logic              bank,

  // burst requests
  input  logic              burst_start,
  input  logic [7:0]        burst_base,
  input  logic [7:0]        burst_words,
  input  logic              burst_to_table,
  input  logic              table_load,

  // deinterleaver port B
  output logic              read_en,
  output logic [8:0]        read_addr,
  input  logic [15:0]       read_data,

  // step pairs for the post pass
  output logic              pair_valid,
  output logic signed [5:0] pair_first,
  output logic signed [5:0] pair_second,

  // double-step metric h = 8 c0 + 4 c1 + 2 c0' + c1' at bits 7 h + 6:7 h
  output logic [111:0]      table_metric
);

  // read sequencer
  logic [7:0] words_left;
  logic [7:0] next_word;
  logic       table_mode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= '0;
      next_word <= '0;
      table_mode <= 1'b0;
      read_en <= 1'b0;
      read_addr <= '0;
    end else begin
      if (burst_start) begin
        words_left <= burst_words;
        next_word <= burst_base;
        table_mode <= burst_to_table;
        read_en <= 1'b0;
      end else if (words_left != 8'd0) begin
        words_left <= words_left - 8'd1;
        next_word <= next_word + 8'd1;
        read_en <= 1'b1;
        read_addr <= {bank, next_word};
      end else begin
        read_en <= 1'b0;
      end
    end
  end

  // Data of a read issued in cycle t reaches data_word in cycle t+4.
  logic [2:0]  read_delay;
  logic        data_valid;
  logic [15:0] data_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_delay <= '0;
      data_valid <= 1'b0;
      data_word <= '0;
    end else begin
      read_delay <= {read_delay[1:0], read_en};
      data_valid <= read_delay[2];
      if (read_delay[2]) begin
        data_word <= read_data;
      end
    end
  end

  // repeat sums
  logic [2:0]         step_word;
  logic [2:0]         last_step_word;
  logic               second_symbol;
  logic               symbol_start;
  logic signed [8:0]  word_sum;
  logic signed [10:0] sum_first;
  logic signed [10:0] sum_second;
  logic               step_done;

  assign last_step_word = 3'((4'd1 << rate) - 4'd1);
  assign second_symbol = (rate != 2'd0) & (step_word >= 3'(last_step_word >> 1) + 3'd1);
  assign symbol_start = (step_word == 3'd0) | (step_word == 3'(last_step_word >> 1) + 3'd1);
  assign word_sum = 9'($signed(data_word[7:0])) + 9'($signed(data_word[15:8]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_word <= '0;
      sum_first <= '0;
      sum_second <= '0;
      step_done <= 1'b0;
    end else begin
      if (burst_start) begin
        step_word <= '0;
      end else if (data_valid) begin
        step_word <= (step_word == last_step_word) ? 3'd0 : step_word + 3'd1;
      end
      step_done <= data_valid & (step_word == last_step_word);
      if (data_valid) begin
        if (rate == 2'd0) begin
          sum_first <= 11'($signed(data_word[7:0]));
          sum_second <= 11'($signed(data_word[15:8]));
        end else if (!second_symbol) begin
          sum_first <= symbol_start ? 11'(word_sum) : sum_first + 11'(word_sum);
        end else begin
          sum_second <= symbol_start ? 11'(word_sum) : sum_second + 11'(word_sum);
        end
      end
    end
  end

  // Average rounded half up, then saturate to magnitude 31.
  function automatic logic signed [5:0] average(input logic signed [10:0] sum,
                                                input logic [1:0] shift);
    logic signed [10:0] rounded;
    logic signed [10:0] mean;
    rounded = (shift == 2'd0) ? sum : sum + 11'(11'sd1 <<< (shift - 2'd1));
    mean = rounded >>> shift;
    if (mean > 11'sd31) begin
      return 6'sd31;
    end
    if (mean < -11'sd31) begin
      return -6'sd31;
    end
    return 6'(mean);
  endfunction

  // pairs
  logic              pair_toggle;
  logic signed [5:0] next_symbol [4];
  logic signed [5:0] symbol_first;
  logic signed [5:0] symbol_second;

  assign symbol_first = average(sum_first, rate);
  assign symbol_second = average(sum_second, rate);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= '0;
      pair_second <= '0;
      pair_toggle <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        next_symbol[i] <= '0;
      end
    end else begin
      pair_valid <= step_done & ~table_mode;
      if (step_done) begin
        pair_first <= symbol_first;
        pair_second <= symbol_second;
      end
      if (burst_start) begin
        pair_toggle <= 1'b0;
      end else if (step_done & table_mode) begin
        pair_toggle <= ~pair_toggle;
        if (!pair_toggle) begin
          next_symbol[0] <= symbol_first;
          next_symbol[1] <= symbol_second;
        end else begin
          next_symbol[2] <= symbol_first;
          next_symbol[3] <= symbol_second;
        end
      end
    end
  end

  // one-sided symbol metrics, [symbol][hypothesised bit]
  logic [4:0] symbol_metric [4][2];
  logic [5:0] first_step_metric [4];
  logic [5:0] second_step_metric [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      symbol_metric[i][0] = next_symbol[i][5] ? 5'(-next_symbol[i]) : 5'd0;
      symbol_metric[i][1] = (!next_symbol[i][5] && next_symbol[i] != 6'sd0) ? 5'(next_symbol[i]) : 5'd0;
    end
    for (int h = 0; h < 4; h++) begin
      first_step_metric[h] = 6'(symbol_metric[0][h >> 1]) + 6'(symbol_metric[1][h & 1]);
      second_step_metric[h] = 6'(symbol_metric[2][h >> 1]) + 6'(symbol_metric[3][h & 1]);
    end
  end

  // table clock
  logic clk_table;

  clock_gate u_table_gate (
    .clk       (clk_free),
    .enable    (~rst_n | (core_enable & table_load)),
    .test_en   (test_en),
    .clk_gated (clk_table)
  );

  always_ff @(posedge clk_table or negedge rst_n) begin
    if (!rst_n) begin
      table_metric <= 112'd0;
    end else begin
      for (int h = 0; h < 16; h++) begin
        table_metric[7 * h +: 7] <= {1'b0, first_step_metric[h >> 2]} + {1'b0, second_step_metric[h & 3]};
      end
    end
  end

endmodule
