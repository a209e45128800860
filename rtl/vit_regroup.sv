// Moves each ACS output to its real state and collects the new metrics of a
// quad of four cycles into the four words that the next double step reads.
// The buffer is a 4 x 4 array of two-metric cells: even quads fill rows and
// leave by columns, odd quads fill columns and leave by rows, so every line
// is replaced in the same cycle in which it is written to the metric memory.
module vit_regroup (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_en,
  // the decoder's enable, taken into this unit's own gates
  input  logic        core_enable,

  // ACS outputs, stage 3, output i = 4 b + u at bits 12 i + 11:12 i and 2 i + 1:2 i
  input  logic        load_valid,
  input  logic [4:0]  load_cycle,
  input  logic [95:0] new_metric,
  input  logic [15:0] decision,

  // decisions in state order, index i = 4 b + U at bits 2 i + 1:2 i
  output logic [15:0] state_decision,

  // metric write, stage 7
  input  logic        write_valid,
  input  logic [4:0]  write_cycle,
  input  logic        write_region,
  output logic        sm_write_en,
  output logic [7:0]  sm_write_addr,
  output logic [95:0] sm_write_data
);

  // Every index below is a loop constant; the variable parts are compares.

  // du of group a = {c4, b, c3, c2, c1, c0}
  logic [11:0] state_metric [8];
  logic [1:0]  output_offset [2];
  logic [1:0]  source_output [2][4];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      output_offset[b][1] = b[0] ^ load_cycle[3] ^ load_cycle[2] ^ load_cycle[1];
      output_offset[b][0] = load_cycle[3] ^ load_cycle[2] ^ load_cycle[0];
      for (int u = 0; u < 4; u++) begin
        source_output[b][u] = 2'(u) ^ output_offset[b];
        state_metric[4 * b + u] = 12'd0;
        state_decision[2 * (4 * b + u) +: 2] = 2'd0;
        for (int s = 0; s < 4; s++) begin
          if (source_output[b][u] == 2'(s)) begin
            state_metric[4 * b + u] = new_metric[12 * (4 * b + s) +: 12];
            state_decision[2 * (4 * b + u) +: 2] = decision[2 * (4 * b + s) +: 2];
          end
        end
      end
    end
  end

  // Buffer cell (row r, column c, U0) sits at bits 12 i + 11:12 i of one
  // flat vector, i = 8 r + 2 c + U0.
  logic [383:0] buffer_cell;
  logic [1:0]  load_position;
  logic        load_rows;

  assign load_position = load_cycle[1:0];
  assign load_rows = ~load_cycle[2];

  // One clock gate per buffer position (row r, column c). A position is
  // loaded in one cycle of four, by its row or by its column.
  logic [15:0] clk_cell;

  for (genvar r = 0; r < 4; r++) begin : g_row
    for (genvar c = 0; c < 4; c++) begin : g_column
      clock_gate u_cell_gate (
        .clk       (clk),
        .enable    (~rst_n | (core_enable & load_valid & (load_rows ? load_position == 2'(r) : load_position == 2'(c)))),
        .test_en   (test_en),
        .clk_gated (clk_cell[4 * r + c])
      );

      // Line l = 2 U1 + b carries the metrics of output U = {U1, U0} of butterfly b.
      logic [23:0] metric_pair;

      always_ff @(posedge clk_cell[4 * r + c] or negedge rst_n) begin
        if (!rst_n) begin
          metric_pair <= '0;
        end else begin
          for (int half = 0; half < 2; half++) begin
            if (load_rows && load_position == 2'(r)) begin
              metric_pair[12 * half +: 12] <= state_metric[4 * (c & 1) + 2 * (c >> 1) + half];
            end
            if (!load_rows && load_position == 2'(c)) begin
              metric_pair[12 * half +: 12] <= state_metric[4 * (r & 1) + 2 * (r >> 1) + half];
            end
          end
        end
      end

      assign buffer_cell[24 * (4 * r + c) +: 24] = metric_pair;
    end
  end

  // line read-out
  logic [1:0]  write_line;
  logic        write_rows;
  logic [11:0] line_entry [4][2];
  logic [1:0]  slot_offset [2];
  logic [1:0]  slot_source [2][4];

  assign write_line = write_cycle[1:0];
  assign write_rows = ~write_cycle[2];

  // Slot of a new state in its word is 4 U0 + ({a1, a0} XOR dx of its group).
  always_comb begin
    for (int y = 0; y < 4; y++) begin
      for (int half = 0; half < 2; half++) begin
        line_entry[y][half] = 12'd0;
        for (int x = 0; x < 4; x++) begin
          if (write_line == 2'(x)) begin
            line_entry[y][half] = write_rows ? buffer_cell[12 * (8 * y + 2 * x + half) +: 12]
                                         : buffer_cell[12 * (8 * x + 2 * y + half) +: 12];
          end
        end
      end
    end
    for (int half = 0; half < 2; half++) begin
      slot_offset[half][1] = write_line[1] ^ write_line[0] ^ write_cycle[3];
      slot_offset[half][0] = half[0] ^ write_cycle[2];
    end
    for (int half = 0; half < 2; half++) begin
      for (int z = 0; z < 4; z++) begin
        slot_source[half][z] = 2'(z) ^ slot_offset[half];
        sm_write_data[48 * half + 12 * z +: 12] = 12'd0;
        for (int y = 0; y < 4; y++) begin
          if (slot_source[half][z] == 2'(y)) begin
            sm_write_data[48 * half + 12 * z +: 12] = line_entry[y][half];
          end
        end
      end
    end
  end

  assign sm_write_en = write_valid;
  assign sm_write_addr = {2'b00, write_region, write_line[1], write_cycle[4], write_line[0],
                          write_cycle[3], write_cycle[2]};

endmodule
