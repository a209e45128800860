`timescale 1ns/1ps
// Short four-state run of demod: once reset has acted, no control output is
// unknown, and res_data and pc_bit are known whenever their strobe is 1.
// With +unknown_input the bench writes an unknown data word into a finger
// register, which this check must catch when the register is read back.
module demod_xprop_tb;

  logic        clk_pll;
  logic        clk_ref;
  logic        clk_rx;
  logic        clk_scan;
  logic        rst_n;
  logic        rx_rst_n;
  logic        pll_sel;
  logic        pll_ack;
  logic [7:0]  rx_i;
  logic [7:0]  rx_q;
  logic        cmd_valid;
  logic [31:0] cmd_data;
  logic        cmd_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_ready;
  logic        pc_strobe;
  logic        pc_bit;
  logic        scan_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  demod dut (
    .clk_pll   (clk_pll),
    .clk_ref   (clk_ref),
    .clk_rx    (clk_rx),
    .clk_scan  (clk_scan),
    .rst_n     (rst_n),
    .rx_rst_n  (rx_rst_n),
    .pll_sel   (pll_sel),
    .pll_ack   (pll_ack),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .cmd_ready (cmd_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (res_ready),
    .pc_strobe (pc_strobe),
    .pc_bit    (pc_bit),
    .scan_mode (scan_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int  errors;
  bit  checking;
  int  words_out;

  initial begin
    clk_pll = 1'b0;
    forever #4.239 clk_pll = ~clk_pll;
  end

  initial begin
    clk_ref = 1'b0;
    #3.1;
    forever #25.431 clk_ref = ~clk_ref;
  end

  initial begin
    clk_rx = 1'b0;
    #11.3;
    forever #50.863 clk_rx = ~clk_rx;
  end

  // samples change 20 ns after each clk_rx edge
  always @(posedge clk_rx) begin
    #20;
    rx_i <= 8'($urandom());
    rx_q <= 8'($urandom());
  end

  // outputs at every core edge once reset has acted
  always @(posedge clk_pll) begin
    if (checking) begin
      if ($isunknown({cmd_ready, res_valid, pc_strobe, pll_ack, scan_out})) begin
        errors++;
        $error("unknown control output: cmd_ready %b res_valid %b pc_strobe %b pll_ack %b scan_out %b", cmd_ready,
               res_valid, pc_strobe, pll_ack, scan_out);
      end
      if (res_valid === 1'b1 && $isunknown(res_data)) begin
        errors++;
        $error("res_data %h unknown while res_valid is 1", res_data);
      end
      if (pc_strobe === 1'b1 && $isunknown(pc_bit)) begin
        errors++;
        $error("pc_bit unknown while pc_strobe is 1");
      end
      if (res_valid === 1'b1 && res_ready === 1'b1)
        words_out++;
    end
  end

  function automatic logic [31:0] header(input int opcode, input int length, input int address);
    logic [31:1] fields;
    fields = {1'b1, 3'b101, opcode[3:0], length[9:0], address[12:0]};
    return {fields, ~(^fields)};
  endfunction

  // one word on the command stream, held until taken
  task automatic send(input logic [31:0] word);
    @(posedge clk_pll);
    #1;
    cmd_valid = 1'b1;
    cmd_data = word;
    do
      @(posedge clk_pll);
    while (cmd_ready !== 1'b1);
    #1;
    cmd_valid = 1'b0;
    cmd_data = '0;
  endtask

  initial begin
    errors = 0;
    checking = 0;
    words_out = 0;
    clk_scan = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    rx_i = '0;
    rx_q = '0;
    rst_n = 1'b0;
    rx_rst_n = 1'b0;
    pll_sel = 1'b1;
    cmd_valid = 1'b0;
    cmd_data = '0;
    res_ready = 1'b1;

    // both sources run through reset, the receive side comes out first
    #1100;
    rx_rst_n = 1'b1;
    #300;
    rst_n = 1'b1;
    #1000;
    checking = 1;

    // register reads and writes, a finger and the searcher running
    send(header(2, 16, 0));
    send(header(1, 1, 8'h20));
    send({1'b0, 31'h29});
    send(header(1, 1, 8'h10));
    send({1'b0, 31'h5});
    if ($test$plusargs("unknown_input")) begin
      send(header(1, 1, 8'h24));
      send({1'b0, 31'bx});
    end
    send(header(2, 8, 8'h20));
    send({1'b0, 31'h7});
    send(header(2, 8, 8'h60));
    repeat (400) begin
      @(posedge clk_pll);
      #1;
      res_ready = $urandom_range(1);
    end
    res_ready = 1'b1;
    #20000;
    if (words_out == 0) begin
      errors++;
      $error("no result word left the block");
    end
    if (errors == 0)
      $display("XPROP PASS (%0d result words)", words_out);
    else
      $display("XPROP FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
