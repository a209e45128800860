// Searcher energy memory, single port 512 x 32.
module sram_se (
  input  logic        clk,
  input  logic        scan_mode,
  input  logic        en,
  input  logic        we,
  input  logic [8:0]  addr,
  input  logic [31:0] wdata,
  output logic [31:0] rdata
);

  logic        mem_enable;
  logic [31:0] macro_dout;

  // held off in scan mode
  assign mem_enable = en & ~scan_mode;

  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (mem_enable),
    .A_WEN       (we),
    .A_REN       (~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ('0),
    .A_BIST_DIN  ('0),
    .A_BIST_BM   ('0)
  );

  // Capture register at the macro pins. It has no reset because the wrapper
  // has none, and its value before the first read is the macro's.
  always_ff @(posedge clk) begin
    rdata <= macro_dout;
  end

endmodule
