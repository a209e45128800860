// Path memory: two 512 x 32 macros side by side, one 64-bit word per quad of
// ACS cycles, 8 words per double step and 64 double steps in a circle. The
// decision buffer collects a quad's decisions and writes them in the cycle in
// which the next quad starts to refill it.
module vit_path (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // decisions in state order, stage 3, bits 2 i + 1:2 i for index i = 4 b + U
  input  logic        load_valid,
  input  logic [4:0]  load_cycle,
  input  logic [15:0] state_decision,

  // word write, stage 7
  input  logic        write_valid,
  input  logic [4:0]  write_cycle,
  input  logic [6:0]  write_step,

  // traceback reads
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [63:0] read_data,

  // for the hazard check only: double step of the traceback read
  input  logic [6:0]  read_step
);

  // decision buffer, 16 bits per quad cycle, bit pair 8 b + 2 U
  logic [63:0] decision_buffer;

  // Fixed slices only: a loop of variable part-selects in one process was
  // read differently by different front ends.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_buffer <= 64'd0;
    end else if (load_valid) begin
      case (load_cycle[1:0])
        2'd0: decision_buffer[15:0] <= state_decision;
        2'd1: decision_buffer[31:16] <= state_decision;
        2'd2: decision_buffer[47:32] <= state_decision;
        default: decision_buffer[63:48] <= state_decision;
      endcase
    end
  end

  logic       write_en;
  logic [8:0] write_addr;

  assign write_en = write_valid & (write_cycle[1:0] == 2'd0);
  assign write_addr = {write_step[5:0], write_cycle[4:2]};

  sram_pm u_pm0 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .a_en      (write_en),
    .a_addr    (write_addr),
    .a_wdata   (decision_buffer[31:0]),
    .b_en      (read_en),
    .b_addr    (read_addr),
    .b_rdata   (read_data[31:0])
  );

  sram_pm u_pm1 (
    .clk       (clk),
    .scan_mode (scan_mode),
    .a_en      (write_en),
    .a_addr    (write_addr),
    .a_wdata   (decision_buffer[63:32]),
    .b_en      (read_en),
    .b_addr    (read_addr),
    .b_rdata   (read_data[63:32])
  );

  // The ACS writes double step write_step while the traceback reads read_step,
  // so the read is safe while the writer is fewer than 64 steps ahead.
  a_same_word: assert property (@(posedge clk) disable iff (!rst_n)
      !(read_en && write_en && read_addr == write_addr))
    else $error("vit_path: read and write of word %0d in one cycle", read_addr);

  a_traceback_age: assert property (@(posedge clk) disable iff (!rst_n)
      !(read_en && write_valid && 7'(write_step - read_step) > 7'd57))
    else $error("vit_path: traceback read of step %0d while step %0d is written", read_step, write_step);

endmodule
