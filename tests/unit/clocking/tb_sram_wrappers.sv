// SRAM wrapper test on the kit's macro models: random writes and reads on
// every wrapper against an array model, read data taken in the cycle after
// the edge that follows the request, byte writes on the deinterleaver, and
// no access while scan_mode is high. Requests change just after the clock
// edge, as they do from the users' registers.
`timescale 1ns / 1ps

module tb_sram_wrappers;

  logic        clk = 1'b0;
  logic        scan_mode = 1'b0;
  int          errors = 0;
  int          checks = 0;

  always #4.23855 clk = ~clk;

  // searcher energies
  logic        se_en = 1'b0;
  logic        se_we = 1'b0;
  logic [8:0]  se_addr = '0;
  logic [31:0] se_wdata = '0;
  logic [31:0] se_rdata;
  logic [31:0] se_model [512];

  sram_se u_se (
    .clk       (clk),
    .scan_mode (scan_mode),
    .en        (se_en),
    .we        (se_we),
    .addr      (se_addr),
    .wdata     (se_wdata),
    .rdata     (se_rdata)
  );

  // deinterleaver
  logic        di_a_en = 1'b0;
  logic        di_a_we = 1'b0;
  logic [1:0]  di_a_wmask = '0;
  logic [8:0]  di_a_addr = '0;
  logic [15:0] di_a_wdata = '0;
  logic [15:0] di_a_rdata;
  logic        di_b_en = 1'b0;
  logic [8:0]  di_b_addr = '0;
  logic [15:0] di_b_rdata;
  logic [15:0] di_model [512];

  sram_di u_di (
    .clk       (clk),
    .scan_mode (scan_mode),
    .a_en      (di_a_en),
    .a_we      (di_a_we),
    .a_wmask   (di_a_wmask),
    .a_addr    (di_a_addr),
    .a_wdata   (di_a_wdata),
    .a_rdata   (di_a_rdata),
    .b_en      (di_b_en),
    .b_addr    (di_b_addr),
    .b_rdata   (di_b_rdata)
  );

  // state metrics and path memory
  logic        sm_a_en = 1'b0;
  logic [7:0]  sm_a_addr = '0;
  logic [31:0] sm_a_wdata = '0;
  logic        sm_b_en = 1'b0;
  logic [7:0]  sm_b_addr = '0;
  logic [31:0] sm_b_rdata;
  logic [31:0] sm_model [256];
  logic        pm_a_en = 1'b0;
  logic [8:0]  pm_a_addr = '0;
  logic [31:0] pm_a_wdata = '0;
  logic        pm_b_en = 1'b0;
  logic [8:0]  pm_b_addr = '0;
  logic [31:0] pm_b_rdata;
  logic [31:0] pm_model [512];

  sram_sm u_sm (
    .clk       (clk),
    .scan_mode (scan_mode),
    .a_en      (sm_a_en),
    .a_addr    (sm_a_addr),
    .a_wdata   (sm_a_wdata),
    .b_en      (sm_b_en),
    .b_addr    (sm_b_addr),
    .b_rdata   (sm_b_rdata)
  );

  sram_pm u_pm (
    .clk       (clk),
    .scan_mode (scan_mode),
    .a_en      (pm_a_en),
    .a_addr    (pm_a_addr),
    .a_wdata   (pm_a_wdata),
    .b_en      (pm_b_en),
    .b_addr    (pm_b_addr),
    .b_rdata   (pm_b_rdata)
  );

  // Expected read data, pushed at the request edge and compared two edges
  // later, in the cycle after edge t+1.
  logic [31:0] se_expect [3];
  logic        se_expect_valid [3];
  logic [15:0] di_a_expect [3];
  logic        di_a_expect_valid [3];
  logic [15:0] di_b_expect [3];
  logic        di_b_expect_valid [3];
  logic [31:0] sm_expect [3];
  logic        sm_expect_valid [3];
  logic [31:0] pm_expect [3];
  logic        pm_expect_valid [3];

  task automatic compare(input string name, input logic [31:0] got, input logic [31:0] want);
    checks++;
    if (got !== want) begin
      $display("ERROR %0t: %s read %h, expected %h", $realtime, name, got, want);
      errors++;
    end
  endtask

  always @(posedge clk) begin
    logic active;
    active = !scan_mode;

    // checks for requests made two edges ago
    if (se_expect_valid[1]) compare("SE", se_rdata, se_expect[1]);
    if (di_a_expect_valid[1]) compare("DI port A", {16'd0, di_a_rdata}, {16'd0, di_a_expect[1]});
    if (di_b_expect_valid[1]) compare("DI port B", {16'd0, di_b_rdata}, {16'd0, di_b_expect[1]});
    if (sm_expect_valid[1]) compare("SM", sm_b_rdata, sm_expect[1]);
    if (pm_expect_valid[1]) compare("PM", pm_b_rdata, pm_expect[1]);

    se_expect[1] = se_expect[0];
    se_expect_valid[1] = se_expect_valid[0];
    di_a_expect[1] = di_a_expect[0];
    di_a_expect_valid[1] = di_a_expect_valid[0];
    di_b_expect[1] = di_b_expect[0];
    di_b_expect_valid[1] = di_b_expect_valid[0];
    sm_expect[1] = sm_expect[0];
    sm_expect_valid[1] = sm_expect_valid[0];
    pm_expect[1] = pm_expect[0];
    pm_expect_valid[1] = pm_expect_valid[0];

    // requests sampled at this edge
    se_expect_valid[0] = active && se_en && !se_we;
    se_expect[0] = se_model[se_addr];
    if (active && se_en && se_we) se_model[se_addr] = se_wdata;

    di_a_expect_valid[0] = active && di_a_en && !di_a_we;
    di_a_expect[0] = di_model[di_a_addr];
    di_b_expect_valid[0] = active && di_b_en;
    di_b_expect[0] = di_model[di_b_addr];
    if (active && di_a_en && di_a_we) begin
      if (di_a_wmask[0]) di_model[di_a_addr][7:0] = di_a_wdata[7:0];
      if (di_a_wmask[1]) di_model[di_a_addr][15:8] = di_a_wdata[15:8];
    end

    sm_expect_valid[0] = active && sm_b_en;
    sm_expect[0] = sm_model[sm_b_addr];
    if (active && sm_a_en) sm_model[sm_a_addr] = sm_a_wdata;

    pm_expect_valid[0] = active && pm_b_en;
    pm_expect[0] = pm_model[pm_b_addr];
    if (active && pm_a_en) pm_model[pm_a_addr] = pm_a_wdata;
  end

  // Random traffic; a two-port read never meets a write to the same word.
  task automatic traffic(input int cycles);
    logic       write_a;
    logic [8:0] addr_a;
    logic [8:0] addr_b;
    repeat (cycles) begin
      @(posedge clk);
      se_en <= 1'($urandom_range(1));
      se_we <= 1'($urandom_range(1));
      se_addr <= 9'($urandom_range(15));
      se_wdata <= $urandom;

      write_a = 1'($urandom_range(1));
      addr_a = 9'($urandom_range(15));
      addr_b = 9'($urandom_range(15));
      di_a_en <= 1'($urandom_range(1));
      di_a_we <= write_a;
      di_a_wmask <= 2'($urandom_range(3));
      di_a_addr <= addr_a;
      di_a_wdata <= 16'($urandom);
      di_b_en <= !(write_a && addr_a == addr_b) && $urandom_range(1) == 1;
      di_b_addr <= addr_b;

      addr_a = 9'($urandom_range(15));
      addr_b = 9'($urandom_range(15));
      sm_a_en <= 1'b1;
      sm_a_addr <= addr_a[7:0];
      sm_a_wdata <= $urandom;
      sm_b_en <= addr_a != addr_b;
      sm_b_addr <= addr_b[7:0];

      addr_a = 9'($urandom_range(15) + 496);
      addr_b = 9'($urandom_range(15) + 496);
      pm_a_en <= 1'($urandom_range(1));
      pm_a_addr <= addr_a;
      pm_a_wdata <= $urandom;
      pm_b_en <= addr_a != addr_b;
      pm_b_addr <= addr_b;
    end
  endtask

  task automatic fill();
    for (int a = 0; a < 512; a++) begin
      @(posedge clk);
      se_en <= 1'b1;
      se_we <= 1'b1;
      se_addr <= 9'(a);
      se_wdata <= $urandom;
      di_a_en <= 1'b1;
      di_a_we <= 1'b1;
      di_a_wmask <= 2'b11;
      di_a_addr <= 9'(a);
      di_a_wdata <= 16'($urandom);
      di_b_en <= 1'b0;
      sm_a_en <= (a < 256);
      sm_a_addr <= 8'(a);
      sm_a_wdata <= $urandom;
      sm_b_en <= 1'b0;
      pm_a_en <= 1'b1;
      pm_a_addr <= 9'(a);
      pm_a_wdata <= $urandom;
      pm_b_en <= 1'b0;
    end
  endtask

  initial begin
    for (int k = 0; k < 3; k++) begin
      se_expect_valid[k] = 1'b0;
      di_a_expect_valid[k] = 1'b0;
      di_b_expect_valid[k] = 1'b0;
      sm_expect_valid[k] = 1'b0;
      pm_expect_valid[k] = 1'b0;
    end
    fill();
    traffic(3000);
    // in scan mode nothing is written and read data holds
    scan_mode = 1'b1;
    traffic(200);
    scan_mode = 1'b0;
    traffic(1000);
    @(negedge clk);
    {se_en, di_a_en, di_b_en, sm_a_en, sm_b_en, pm_a_en, pm_b_en} = '0;
    repeat (3) @(negedge clk);
    $display("%0d reads checked", checks);
    if (errors == 0 && checks > 5000) begin
      $display("PASS tb_sram_wrappers");
    end else begin
      $display("FAIL tb_sram_wrappers: %0d errors", errors);
    end
    $finish;
  end

endmodule
