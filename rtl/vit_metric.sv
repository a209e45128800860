// State metric memory: three 256 x 32 macros read and written side by side
// as one 96-bit word of eight metrics. Port B reads into the capture
// registers that feed the ACS; port A writes regrouped words, or the preset
// words before the first double step of a decode.
module vit_metric (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // reads
  input  logic        read_en,
  input  logic [7:0]  read_addr,
  output logic [95:0] read_data,

  // regrouped writes
  input  logic        write_en,
  input  logic [7:0]  write_addr,
  input  logic [95:0] write_data,

  // preset writes: state 0 at 0 and the rest at 1,024, or all zero
  input  logic        preset_en,
  input  logic [4:0]  preset_word,
  input  logic        preset_zero,

  // for the hazard checks only
  input  logic        read_first_step,
  input  logic        read_after_preset
);

  localparam logic [11:0] METRIC_PRESET = 12'd1024;

  logic        port_a_en;
  logic [7:0]  port_a_addr;
  logic [95:0] port_a_data;
  logic [95:0] preset_data;

  always_comb begin
    for (int slot = 0; slot < 8; slot++) begin
      preset_data[12 * slot +: 12] = preset_zero ? 12'd0 : METRIC_PRESET;
    end
    if (preset_word == 5'd0) begin
      preset_data[11:0] = 12'd0;
    end
  end

  assign port_a_en = write_en | preset_en;
  assign port_a_addr = preset_en ? {3'b000, preset_word} : write_addr;
  assign port_a_data = preset_en ? preset_data : write_data;

  sram_sm u_sm0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .a_en      (port_a_en),
    .a_addr    (port_a_addr),
    .a_wdata   (port_a_data[31:0]),
    .b_en      (read_en),
    .b_addr    (read_addr),
    .b_rdata   (read_data[31:0])
  );

  sram_sm u_sm1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .a_en      (port_a_en),
    .a_addr    (port_a_addr),
    .a_wdata   (port_a_data[63:32]),
    .b_en      (read_en),
    .b_addr    (read_addr),
    .b_rdata   (read_data[63:32])
  );

  sram_sm u_sm2 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .a_en      (port_a_en),
    .a_addr    (port_a_addr),
    .a_wdata   (port_a_data[95:64]),
    .b_en      (read_en),
    .b_addr    (read_addr),
    .b_rdata   (read_data[95:64])
  );

  // hazards
  a_same_word: assert property (@(posedge clk) disable iff (!rst_n)
      !(read_en && port_a_en && read_addr == port_a_addr))
    else $error("vit_metric: read and write of word %0d in one cycle", read_addr);

  // Word W of double step k+1 is written by quad q = 4 W[3] + 2 W[1] + W[0],
  // line l = 2 W[4] + W[2], in cycle 4q + 7 + l of double step k, and read in
  // cycle 32 + W. Preset words are written 32 cycles before their first read.
  // verilator lint_off TICKCOUNT
  for (genvar word = 0; word < 32; word++) begin : g_written
    localparam int QUAD = 4 * ((word >> 3) & 1) + 2 * ((word >> 1) & 1) + (word & 1);
    localparam int LINE = 2 * ((word >> 4) & 1) + ((word >> 2) & 1);
    localparam int MARGIN = 32 + word - (4 * QUAD + 7 + LINE);

    a_written_before_read: assert property (@(posedge clk) disable iff (!rst_n)
        (read_en && read_addr[4:0] == 5'(word) && !read_first_step)
        |-> ($past({port_a_en, port_a_addr}, MARGIN) == {1'b1, read_addr}))
      else $error("vit_metric: word %0d read before it was written in this step", read_addr);

    a_preset_before_read: assert property (@(posedge clk) disable iff (!rst_n)
        (read_en && read_addr[4:0] == 5'(word) && read_first_step && read_after_preset)
        |-> ($past({port_a_en, port_a_addr}, 32) == {1'b1, read_addr}))
      else $error("vit_metric: word %0d read before its preset", read_addr);
  end
  // verilator lint_on TICKCOUNT

endmodule
