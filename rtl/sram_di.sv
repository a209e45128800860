// Deinterleaver memory, two-port 512 x 16. Port A reads and writes with byte
// enables through the bit mask, port B only reads.
module sram_di (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        a_en,
  input  logic        a_we,
  input  logic [1:0]  a_wmask,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_wdata,
  output logic [15:0] a_rdata,
  input  logic        b_en,
  input  logic [8:0]  b_addr,
  output logic [15:0] b_rdata
);

  logic        a_mem_enable;
  logic        b_mem_enable;
  logic [15:0] a_bit_mask;
  logic [15:0] a_macro_dout;
  logic [15:0] b_macro_dout;

  // held off in scan mode
  assign a_mem_enable = a_en & ~scan_mode;
  assign b_mem_enable = b_en & ~scan_mode;

  assign a_bit_mask = {{8{a_wmask[1]}}, {8{a_wmask[0]}}};

  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_mem_enable),
    .A_WEN       (a_we),
    .A_REN       (~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_macro_dout),
    .A_BM        (a_bit_mask),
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

  // capture registers at the macro pins
  always_ff @(posedge clk) begin
    a_rdata <= a_macro_dout;
    b_rdata <= b_macro_dout;
  end

endmodule
