// Moves each ACS output to its real state and collects the new metrics of a
// quad of four cycles into the four words that the next double step reads.
// The buffer is a 4 x 4 array of two-metric cells: even quads fill rows and
// leave by columns, odd quads fill columns and leave by rows, so every line
// is replaced in the same cycle in which it is written to the metric memory.
module vit_regroup (
  input  logic        clk,
  input  logic        rst_n,

  // ACS outputs, stage 3
  input  logic        load_valid,
  input  logic [4:0]  load_cycle,
  input  logic [11:0] new_metric [8],
  input  logic [1:0]  decision [8],

  // decisions in state order, index 4 b + U
  output logic [1:0]  state_decision [8],

  // metric write, stage 7
  input  logic        write_valid,
  input  logic [4:0]  write_cycle,
  input  logic        write_region,
  output logic        sm_write_en,
  output logic [7:0]  sm_write_addr,
  output logic [95:0] sm_write_data
);

  // du of group a = {c4, b, c3, c2, c1, c0}
  logic [11:0] state_metric [8];
  logic [1:0]  output_offset [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      output_offset[b][1] = b[0] ^ load_cycle[3] ^ load_cycle[2] ^ load_cycle[1];
      output_offset[b][0] = load_cycle[3] ^ load_cycle[2] ^ load_cycle[0];
      for (int u = 0; u < 4; u++) begin
        state_metric[4 * b + u] = new_metric[4 * b + (u ^ int'(output_offset[b]))];
        state_decision[4 * b + u] = decision[4 * b + (u ^ int'(output_offset[b]))];
      end
    end
  end

  // buffer cells [row][column][U0]
  logic [11:0] buffer_cell [4][4][2];
  logic [1:0]  load_position;
  logic        load_rows;

  assign load_position = load_cycle[1:0];
  assign load_rows = ~load_cycle[2];

  // Line l = 2 U1 + b carries the metrics of output U = {U1, U0} of butterfly b.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        for (int c = 0; c < 4; c++) begin
          buffer_cell[r][c][0] <= '0;
          buffer_cell[r][c][1] <= '0;
        end
      end
    end else if (load_valid) begin
      for (int line = 0; line < 4; line++) begin
        for (int half = 0; half < 2; half++) begin
          if (load_rows) begin
            buffer_cell[load_position][line][half] <= state_metric[4 * (line & 1) + 2 * (line >> 1) + half];
          end else begin
            buffer_cell[line][load_position][half] <= state_metric[4 * (line & 1) + 2 * (line >> 1) + half];
          end
        end
      end
    end
  end

  // line read-out
  logic [1:0]  write_line;
  logic        write_rows;
  logic [11:0] line_entry [4][2];
  logic [1:0]  slot_offset [2];

  assign write_line = write_cycle[1:0];
  assign write_rows = ~write_cycle[2];

  // Slot of a new state in its word is 4 U0 + ({a1, a0} XOR dx of its group).
  always_comb begin
    for (int y = 0; y < 4; y++) begin
      for (int half = 0; half < 2; half++) begin
        line_entry[y][half] = write_rows ? buffer_cell[y][write_line][half] : buffer_cell[write_line][y][half];
      end
    end
    for (int half = 0; half < 2; half++) begin
      slot_offset[half][1] = write_line[1] ^ write_line[0] ^ write_cycle[3];
      slot_offset[half][0] = half[0] ^ write_cycle[2];
    end
    for (int half = 0; half < 2; half++) begin
      for (int z = 0; z < 4; z++) begin
        sm_write_data[48 * half + 12 * z +: 12] = line_entry[z ^ int'(slot_offset[half])][half];
      end
    end
  end

  assign sm_write_en = write_valid;
  assign sm_write_addr = {2'b00, write_region, write_line[1], write_cycle[4], write_line[0],
                          write_cycle[3], write_cycle[2]};

endmodule
