// Receive FIFO unit test: core-to-rx clock ratios 12 and 2, a stream of
// counting samples checked for order, overflow counted sample by sample
// against the gap it leaves, each reset alone, short resets, and a write-side
// reset while the core clock is stopped.
`timescale 1ns / 1ps

module tb_rx_fifo;

  localparam realtime RX_HALF = 101.7253 / 2.0;

  logic       clk_rx = 1'b0;
  logic       clk_core = 1'b0;
  logic       core_clock_on = 1'b1;
  realtime    core_half = 8.4771 / 2.0;
  logic       rx_rst_n_port = 1'b0;
  logic       core_rst_n_port = 1'b0;
  logic       rst_wr_n;
  logic       rst_rd_n;
  logic [7:0] wr_i = '0;
  logic [7:0] wr_q = '0;
  logic       pop_enable = 1'b1;
  logic       smp_valid;
  logic [7:0] smp_i;
  logic [7:0] smp_q;
  logic       overflow;
  logic       rx_lost;

  int         errors = 0;
  logic [15:0] next_word = '0;
  logic        have_last = 1'b0;
  logic [15:0] last_word;
  int          popped = 0;
  int          gap_total = 0;
  int          overflow_total = 0;
  int          rx_lost_total = 0;
  int          core_resets = 0;
  int          rx_resets = 0;
  int          resync_expected = 0;

  always #(RX_HALF) clk_rx = ~clk_rx;

  always begin
    #(core_half);
    if (core_clock_on) begin
      clk_core = ~clk_core;
    end
  end

  reset_sync u_rx_reset (
    .clk       (clk_rx),
    .rst_n_in  (rx_rst_n_port),
    .scan_mode (1'b0),
    .rst_n_out (rst_wr_n)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (core_rst_n_port),
    .scan_mode (1'b0),
    .rst_n_out (rst_rd_n)
  );

  rx_fifo dut (
    .clk_wr     (clk_rx),
    .rst_wr_n   (rst_wr_n),
    .wr_i       (wr_i),
    .wr_q       (wr_q),
    .clk_rd     (clk_core),
    .rst_rd_n   (rst_rd_n),
    .pop_enable (pop_enable),
    .smp_valid  (smp_valid),
    .smp_i      (smp_i),
    .smp_q      (smp_q),
    .overflow   (overflow),
    .rx_lost    (rx_lost)
  );

  // Samples change 20 ns after each rising clk_rx, as a counter.
  always @(posedge clk_rx) begin
    #20;
    {wr_i, wr_q} = next_word;
    next_word = next_word + 16'd1;
  end

  // Popped samples must count up by one, except across a gap that overflow
  // pulses account for or the one gap that each reset explains. Words popped
  // just after a receive reset are older ones that were already visible.
  always @(posedge clk_core) begin
    if (smp_valid) begin
      popped++;
      if (have_last && {smp_i, smp_q} != last_word + 16'd1) begin
        if (resync_expected > 0) begin
          resync_expected = 0;
          $display("     %0t: %0d samples skipped across a reset", $realtime, 16'({smp_i, smp_q} - last_word - 16'd1));
        end else begin
          gap_total += int'(16'({smp_i, smp_q} - last_word - 16'd1));
          $display("     %0t: gap of %0d samples", $realtime, 16'({smp_i, smp_q} - last_word - 16'd1));
        end
      end
      last_word = {smp_i, smp_q};
      have_last = 1'b1;
    end
    if (overflow) begin
      overflow_total++;
    end
    if (rx_lost) begin
      rx_lost_total++;
    end
  end

  // Each Gray pointer moves by at most one bit per edge of its own clock
  // while its side runs.
  logic [5:0] wr_gray_last;
  logic [5:0] rd_gray_last;
  always @(posedge clk_rx) begin
    #1;
    if (dut.wr_running && $countones(dut.wr_gray ^ wr_gray_last) > 1) begin
      $display("ERROR %0t: write pointer moved by more than one Gray step", $realtime);
      errors++;
    end
    wr_gray_last = dut.wr_gray;
  end
  always @(posedge clk_core) begin
    #0.1;
    if (dut.rd_running && $countones(dut.rd_gray ^ rd_gray_last) > 1) begin
      $display("ERROR %0t: read pointer moved by more than one Gray step", $realtime);
      errors++;
    end
    rd_gray_last = dut.rd_gray;
  end

  task automatic wait_rx(input int cycles);
    repeat (cycles) @(posedge clk_rx);
  endtask

  task automatic check(input string what, input int got, input int want);
    if (got != want) begin
      $display("ERROR %0t: %s is %0d, expected %0d", $realtime, what, got, want);
      errors++;
    end else begin
      $display("ok   %s = %0d", what, got);
    end
  endtask

  task automatic check_running(input string what);
    int start_count;
    start_count = popped;
    wait_rx(200);
    if (popped - start_count < 195) begin
      $display("ERROR %0t: %s: only %0d samples in 200 clk_rx cycles", $realtime, what, popped - start_count);
      errors++;
    end else begin
      $display("ok   %s: %0d samples in 200 clk_rx cycles", what, popped - start_count);
    end
  endtask

  task automatic overflow_episode(input int held);
    int gap_before;
    int overflow_before;
    gap_before = gap_total;
    overflow_before = overflow_total;
    @(posedge clk_core);
    pop_enable <= 1'b0;
    wait_rx(held);
    @(posedge clk_core);
    pop_enable <= 1'b1;
    wait_rx(60);
    check($sformatf("samples lost after holding %0d", held), gap_total - gap_before, overflow_total - overflow_before);
  endtask

  task automatic run_ratio(input int ratio);
    int lost_before;
    int gap_before;
    core_half = 101.7253 / (2.0 * ratio);
    $display("--- core clock %0d times clk_rx", ratio);
    wait_rx(20);
    check_running($sformatf("ratio %0d stream", ratio));

    // holding below the depth loses nothing, above it loses the excess
    overflow_episode(20);
    check("gaps without overflow", gap_total, overflow_total);
    overflow_episode(80);
    check_running("after overflow");

    // write side alone, in mid-traffic
    lost_before = rx_lost_total;
    gap_before = gap_total;
    rx_rst_n_port = 1'b0;
    resync_expected = 1;
    wait_rx(7);
    rx_rst_n_port = 1'b1;
    wait_rx(40);
    check("rx_lost pulses for one receive reset", rx_lost_total - lost_before, 1);
    check_running("after receive reset");

    // core side alone, in mid-traffic
    lost_before = rx_lost_total;
    core_rst_n_port = 1'b0;
    core_resets++;
    resync_expected = 1;
    wait_rx(5);
    core_rst_n_port = 1'b1;
    wait_rx(40);
    check("rx_lost pulses for a core reset", rx_lost_total - lost_before, 0);
    check_running("after core reset");

    // very short resets, well under one clk_rx cycle
    lost_before = rx_lost_total;
    #3;
    core_rst_n_port = 1'b0;
    resync_expected = 1;
    #4;
    core_rst_n_port = 1'b1;
    wait_rx(40);
    check_running("after a 4 ns core reset");
    rx_rst_n_port = 1'b0;
    resync_expected = 1;
    #5;
    rx_rst_n_port = 1'b1;
    wait_rx(40);
    check("rx_lost pulses after short resets", rx_lost_total - lost_before, 1);
    check_running("after a 5 ns receive reset");

    // receive reset while the core clock is stopped, as in a clock switch
    lost_before = rx_lost_total;
    @(negedge clk_core);
    core_clock_on = 1'b0;
    rx_rst_n_port = 1'b0;
    resync_expected = 1;
    wait_rx(3);
    rx_rst_n_port = 1'b1;
    wait_rx(12);
    core_clock_on = 1'b1;
    wait_rx(40);
    check("rx_lost pulses for a reset unseen by a stopped core", rx_lost_total - lost_before, 1);
    check_running("after reset with the core stopped");
    check("gaps against overflow pulses", gap_total, overflow_total);
  endtask

  initial begin
    wait_rx(4);
    rx_rst_n_port = 1'b1;
    core_rst_n_port = 1'b1;
    // an access in the first cycle after release: pop_enable is already high
    run_ratio(12);
    run_ratio(2);
    if (overflow_total == 0) begin
      $display("ERROR: no overflow was exercised");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_rx_fifo");
    end else begin
      $display("FAIL tb_rx_fifo: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL tb_rx_fifo: watchdog");
    $finish;
  end

endmodule
