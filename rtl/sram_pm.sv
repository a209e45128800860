// Path memory, two-port 512 x 32. Port A only writes, port B only
// reads.
module sram_pm (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        a_en,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_wdata,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_rdata
);

  logic        a_mem_enable;
  logic        b_mem_enable;
  logic [31:0] b_macro_dout;

  // held off in scan mode
  assign a_mem_enable = a_en & ~scan_mode;
  assign b_mem_enable = b_en & ~scan_mode;

  // Port A never reads, so its data output is left open.
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_mem_enable),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0),
    .B_CLK       (clk),
    .B_MEN       (b_mem_enable),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       ('0),
    .B_DLY       (1'b1),
    .B_DOUT      (b_macro_dout),
    .B_BM        ('0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ('0),
    .B_BIST_DIN  ('0),
    .B_BIST_BM   ('0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // capture register at the macro pins
  always_ff @(posedge clk) begin
    b_rdata <= b_macro_dout;
  end

endmodule
