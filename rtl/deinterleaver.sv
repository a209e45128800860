// Deinterleaver memory and its ports. Combiner symbols are mapped from
// transmission order to their deinterleaved position and written through the
// byte mask; command accesses share port A and wait for combiner writes that
// reach the issue stage in the same cycle. Port B serves the decoder's reads,
// with one transport register on the address side next to the macro.
module deinterleaver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // combiner symbols
  input  logic        sym_valid,
  input  logic        sym_bank,
  input  logic [8:0]  sym_index,
  input  logic [7:0]  sym_soft,

  // command accesses
  input  logic        di_req,
  input  logic        di_we,
  input  logic [8:0]  di_addr,
  input  logic [15:0] di_wdata,
  output logic        di_gnt,
  output logic        di_rvalid,
  output logic [15:0] di_rdata,

  // decoder reads
  input  logic        read_en,
  input  logic [8:0]  read_addr,
  output logic [15:0] read_data
);

  // symbol input stage
  logic        sym_in_valid;
  logic        sym_in_bank;
  logic [8:0]  sym_in_index;
  logic [7:0]  sym_in_soft;

  // symbol write stage
  logic        sym_wr_valid;
  logic [8:0]  sym_wr_addr;
  logic [1:0]  sym_wr_mask;
  logic [7:0]  sym_wr_soft;

  // command stages
  logic        cmd1_valid;
  logic        cmd1_we;
  logic [8:0]  cmd1_addr;
  logic [15:0] cmd1_wdata;
  logic        cmd2_valid;
  logic        cmd2_we;
  logic [8:0]  cmd2_addr;
  logic [15:0] cmd2_wdata;

  // port B transport
  logic        b_en;
  logic [8:0]  b_addr;

  // read return
  logic        cmd_read_issued;
  logic        cmd_read_captured;
  logic [15:0] a_rdata;

  // Permutation: transmission index i holds position 64 (i mod 6) + BR6(i div 6).
  // i div 6 is (i div 2) div 3, and (h * 171) >> 9 equals h div 3 for h < 192.
  logic [7:0]  index_half;
  logic [15:0] third_product;
  logic [5:0]  row;
  logic [1:0]  column_half;
  logic [2:0]  column;
  logic [8:0]  position;

  assign index_half = sym_in_index[8:1];
  assign third_product = {8'd0, index_half} * 16'd171;
  assign row = third_product[14:9];
  assign column_half = 2'(index_half - 8'(3 * row));
  assign column = {column_half, sym_in_index[0]};
  assign position = {column, row[0], row[1], row[2], row[3], row[4], row[5]};

  // port A arbitration
  logic sym_conflict;
  logic cmd_conflict;
  logic sym_issue;
  logic cmd_issue;
  logic sym_advance;
  logic cmd_advance;

  assign sym_conflict = b_en & (b_addr == sym_wr_addr);
  assign cmd_conflict = cmd2_we & b_en & (b_addr == cmd2_addr);
  assign sym_issue = sym_wr_valid & ~sym_conflict;
  assign cmd_issue = cmd2_valid & ~sym_wr_valid & ~cmd_conflict;
  assign sym_advance = ~sym_wr_valid | sym_issue;
  assign cmd_advance = ~cmd2_valid | cmd_issue;
  assign di_gnt = ~cmd1_valid | cmd_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sym_in_valid <= 1'b0;
      sym_in_bank <= 1'b0;
      sym_in_index <= '0;
      sym_in_soft <= '0;
      sym_wr_valid <= 1'b0;
      sym_wr_addr <= '0;
      sym_wr_mask <= '0;
      sym_wr_soft <= '0;
    end else begin
      if (sym_valid) begin
        sym_in_bank <= sym_bank;
        sym_in_index <= sym_index;
        sym_in_soft <= sym_soft;
      end
      if (sym_advance) begin
        sym_in_valid <= sym_valid;
        sym_wr_valid <= sym_in_valid;
        if (sym_in_valid) begin
          sym_wr_addr <= {sym_in_bank, position[8:1]};
          sym_wr_mask <= position[0] ? 2'b10 : 2'b01;
          sym_wr_soft <= sym_in_soft;
        end
      end else if (sym_valid) begin
        sym_in_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd1_valid <= 1'b0;
      cmd1_we <= 1'b0;
      cmd1_addr <= '0;
      cmd1_wdata <= '0;
      cmd2_valid <= 1'b0;
      cmd2_we <= 1'b0;
      cmd2_addr <= '0;
      cmd2_wdata <= '0;
    end else begin
      if (di_gnt) begin
        cmd1_valid <= di_req;
        if (di_req) begin
          cmd1_we <= di_we;
          cmd1_addr <= di_addr;
          cmd1_wdata <= di_wdata;
        end
      end
      if (cmd_advance) begin
        cmd2_valid <= cmd1_valid;
        if (cmd1_valid) begin
          cmd2_we <= cmd1_we;
          cmd2_addr <= cmd1_addr;
          cmd2_wdata <= cmd1_wdata;
        end
      end
    end
  end

  // read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_read_issued <= 1'b0;
      cmd_read_captured <= 1'b0;
      di_rvalid <= 1'b0;
      di_rdata <= '0;
    end else begin
      cmd_read_issued <= cmd_issue & ~cmd2_we;
      cmd_read_captured <= cmd_read_issued;
      di_rvalid <= cmd_read_captured;
      if (cmd_read_captured) begin
        di_rdata <= a_rdata;
      end
    end
  end

  // port B transport register next to the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_en <= 1'b0;
      b_addr <= '0;
    end else begin
      b_en <= read_en;
      if (read_en) begin
        b_addr <= read_addr;
      end
    end
  end

  logic        a_en;
  logic        a_we;
  logic [1:0]  a_wmask;
  logic [8:0]  a_addr;
  logic [15:0] a_wdata;

  assign a_en = sym_issue | cmd_issue;
  assign a_we = sym_issue | cmd2_we;
  assign a_wmask = sym_issue ? sym_wr_mask : 2'b11;
  assign a_addr = sym_issue ? sym_wr_addr : cmd2_addr;
  assign a_wdata = sym_issue ? {sym_wr_soft, sym_wr_soft} : cmd2_wdata;

  sram_di u_di_ram (
    .clk     (clk),
    .scan_mode (scan_mode),
    .a_en    (a_en),
    .a_we    (a_we),
    .a_wmask (a_wmask),
    .a_addr  (a_addr),
    .a_wdata (a_wdata),
    .a_rdata (a_rdata),
    .b_en    (b_en),
    .b_addr  (b_addr),
    .b_rdata (read_data)
  );

  // hazards
  a_same_word: assert property (@(posedge clk) disable iff (!rst_n)
      !(a_en && a_we && b_en && a_addr == b_addr))
    else $error("deinterleaver: port A write and port B read of word %0d", a_addr);

  a_symbol_spacing: assert property (@(posedge clk) disable iff (!rst_n)
      !(sym_valid && sym_in_valid && !sym_advance))
    else $error("deinterleaver: combiner symbol arrived while the write stage was held");

endmodule
