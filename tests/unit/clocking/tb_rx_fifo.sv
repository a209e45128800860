// Receive FIFO unit test: core-to-rx clock ratios 12 and 2, a stream of
// counting samples checked for order, overflow counted sample by sample
// against the gap it leaves, each reset alone, short resets, a write-side
// reset while the core clock is stopped, and OVERFLOW_COUNT and STATUS in the
// register file across receive resets in mid-overflow.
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
  int          drops_total = 0;
  int          uncounted_seen [2];
  int          uncounted_bound = 1;
  int          rx_lost_edge_expected = 8;
  int          overflow_hold = 38;
  bit          extra_pulse_on = 1'b0;
  bit          clear_on_rx_reset = 1'b0;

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

  // register file on the core clock and reset, as in the block
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_OVERFLOW_COUNT = 8'h05;

  logic        reg_wr_en = 1'b0;
  logic        reg_rd_en = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [30:0] reg_wdata = '0;
  logic [30:0] reg_rdata;
  logic        extra_pulse = 1'b0;
  logic        overflow_pulse;
  logic        evt_valid;
  logic [31:0] evt_data;
  logic        evt_last;
  logic        time_preset_en;
  logic [19:0] time_preset;

  // +extra_overflow_pulse adds one pulse after each receive reset in
  // overflow, for the bad case
  assign overflow_pulse = overflow | extra_pulse;

  reg_file u_registers (
    .clk            (clk_core),
    .rst_n          (rst_rd_n),
    .reg_wr_en      (reg_wr_en),
    .reg_rd_en      (reg_rd_en),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .tb_time        (20'd0),
    .time_preset_en (time_preset_en),
    .time_preset    (time_preset),
    .fifo_overflow  (overflow_pulse),
    .fifo_rx_lost   (rx_lost),
    .drop_event     (1'b0),
    .drop_words     (10'd0),
    .drop_reason    (2'd0),
    .pll_active     (1'b1),
    .searcher_busy  (1'b0),
    .decoder_busy   (1'b0),
    .evt_valid      (evt_valid),
    .evt_ready      (1'b1),
    .evt_data       (evt_data),
    .evt_last       (evt_last)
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
    if (overflow_pulse) begin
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

  // Samples that the write side drops because the FIFO is full, from its
  // own inputs to the drop (the state is stable between clk_rx edges unless
  // a reset comes)
  logic    drop_armed = 1'b0;
  realtime drop_time [3];
  realtime core_edge_time [2];
  int      drops_at_edge [2];
  always @(negedge clk_rx) begin
    drop_armed = dut.wr_running && dut.in_valid && dut.wr_full;
  end
  always @(posedge clk_rx) begin
    if (drop_armed && rst_wr_n) begin
      drops_total++;
      drop_time[2] = drop_time[1];
      drop_time[1] = drop_time[0];
      drop_time[0] = $realtime;
    end
  end
  always @(posedge clk_core) begin
    core_edge_time[1] = core_edge_time[0];
    core_edge_time[0] = $realtime;
    drops_at_edge[1] = drops_at_edge[0];
    drops_at_edge[0] = drops_total;
  end

  // OVERFLOW_COUNT never falls while watched
  bit          count_watch = 1'b0;
  logic [15:0] count_last = '0;
  always @(posedge clk_core) begin
    #0.1;
    if (count_watch && u_registers.overflow_count < count_last) begin
      $display("ERROR %0t: OVERFLOW_COUNT fell from %0d to %0d", $realtime, count_last, u_registers.overflow_count);
      errors++;
    end
    count_last = u_registers.overflow_count;
  end

  // core edges since rx_rst_n fell, with the last that saw an overflow
  // pulse and the one that saw rx_lost
  bit reset_watch = 1'b0;
  int edges_after_reset;
  int last_pulse_edge;
  int rx_lost_edge;
  always @(posedge clk_core) begin
    if (reset_watch) begin
      edges_after_reset++;
      if (overflow_pulse) begin
        last_pulse_edge = edges_after_reset;
      end
      if (rx_lost && rx_lost_edge == 0) begin
        rx_lost_edge = edges_after_reset;
      end
    end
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

  // Bus signals change 0.1 ns after a core edge: the simulator runs
  // non-blocking assignments of an initial block as blocking ones.
  task automatic reg_write(input logic [7:0] address, input logic [30:0] data);
    @(posedge clk_core);
    #0.1;
    reg_addr = address;
    reg_wdata = data;
    reg_wr_en = 1'b1;
    @(posedge clk_core);
    #0.1;
    reg_wr_en = 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [30:0] data);
    @(posedge clk_core);
    #0.1;
    reg_addr = address;
    reg_rd_en = 1'b1;
    @(posedge clk_core);
    #0.1;
    reg_rd_en = 1'b0;
    data = reg_rdata;
  endtask

  task automatic check_status(input string what, input logic [2:0] want);
    logic [30:0] status;
    reg_read(ADDR_STATUS, status);
    check($sformatf("STATUS bits 2:0 %s", what), int'(status[2:0]), int'(want));
  endtask

  // +clear_on_rx_reset clears the count and the status bits as a receive
  // reset in overflow begins, for the bad case
  always @(negedge rx_rst_n_port) begin
    if (clear_on_rx_reset && reset_watch) begin
      reg_write(ADDR_OVERFLOW_COUNT, '0);
      reg_write(ADDR_STATUS, 31'hF);
    end
  end

  // Receive reset alone while the FIFO overflows, asserted offset after a
  // dropped sample. The samples dropped after the second core edge before
  // rx_rst_n falls are never counted, at most one while the core clock runs
  // (the late-resolving synchroniser that allows two in slotted idle does not
  // occur in this simulation). Every other drop is counted, OVERFLOW_COUNT
  // never falls, and STATUS bit 0 keeps its value through the reset.
  task automatic overflow_reset(input realtime offset, input int held, input bit short_reset, input bit stop_core);
    int          drops_before;
    int          pulses_before;
    int          lost_before;
    int          drops_at_reset;
    int          expected;
    int          pulses;
    int          uncounted;
    bit          ambiguous;
    realtime     reset_time;
    logic [30:0] count;
    string       length_note;
    string       clock_note;
    string       edge_note;
    int          edges_since_drop;
    string       edges_note;

    reg_write(ADDR_OVERFLOW_COUNT, '0);
    reg_write(ADDR_STATUS, 31'hF);
    @(posedge clk_core);
    #1;
    count_watch = 1'b1;
    drops_before = drops_total;
    pulses_before = overflow_total;
    lost_before = rx_lost_total;

    @(posedge clk_core);
    pop_enable <= 1'b0;
    wait_rx(held);
    if (stop_core) begin
      @(negedge clk_core);
      core_clock_on = 1'b0;
      wait_rx(5);
    end

    // the reset, and what the second core edge before it had seen
    @(posedge clk_rx);
    #(offset);
    reset_time = $realtime;
    drops_at_reset = drops_total - drops_before;
    expected = drops_total - drops_at_edge[1];
    edges_since_drop = int'(core_edge_time[0] > drop_time[0]) + int'(core_edge_time[1] > drop_time[0]);
    ambiguous = (core_edge_time[0] == reset_time);
    for (int d = 0; d < 3; d++) begin
      ambiguous |= (drop_time[d] == core_edge_time[1]);
    end
    edges_after_reset = 0;
    last_pulse_edge = 0;
    rx_lost_edge = 0;
    reset_watch = 1'b1;
    rx_rst_n_port = 1'b0;
    resync_expected = 1;
    if (short_reset) begin
      #5;
    end else begin
      wait_rx(3);
    end
    rx_rst_n_port = 1'b1;
    if (stop_core) begin
      wait_rx(12);
      core_clock_on = 1'b1;
    end
    @(posedge clk_core);
    ambiguous |= (core_edge_time[0] == reset_time);

    // read side flushed, then STATUS bit 0 cleared alone
    for (int c = 0; c < 2000 && rx_lost_total == lost_before; c++) begin
      @(posedge clk_core);
    end
    @(posedge clk_core);
    pop_enable <= 1'b1;
    check_status("after the receive reset", 3'b111);
    reg_write(ADDR_STATUS, 31'h1);
    if (extra_pulse_on) begin
      @(posedge clk_core);
      #0.1;
      extra_pulse = 1'b1;
      @(posedge clk_core);
      #0.1;
      extra_pulse = 1'b0;
    end
    wait_rx(40);

    reset_watch = 1'b0;
    pulses = overflow_total - pulses_before;
    uncounted = drops_at_reset - pulses;
    reg_read(ADDR_OVERFLOW_COUNT, count);
    count_watch = 1'b0;
    check_status("after clearing bit 0", 3'b110);
    check("OVERFLOW_COUNT against overflow pulses", int'(count[15:0]), pulses);
    if (drops_at_reset < 4) begin
      $display("ERROR %0t: only %0d samples dropped before the receive reset", $realtime, drops_at_reset);
      errors++;
    end
    if (pulses > drops_at_reset) begin
      $display("ERROR %0t: %0d overflow pulses for %0d samples lost", $realtime, pulses, drops_at_reset);
      errors++;
    end
    if (!stop_core && uncounted > uncounted_bound) begin
      $display("ERROR %0t: %0d samples lost before a receive reset were not counted, more than the bound of %0d",
               $realtime, uncounted, uncounted_bound);
      errors++;
    end
    if (!ambiguous && last_pulse_edge > 3) begin
      $display("ERROR %0t: an overflow pulse at the core edge %0d after rx_rst_n fell", $realtime, last_pulse_edge);
      errors++;
    end
    if (!ambiguous && rx_lost_edge != rx_lost_edge_expected) begin
      $display("ERROR %0t: rx_lost reached the registers at the core edge %0d after rx_rst_n fell, expected %0d",
               $realtime, rx_lost_edge, rx_lost_edge_expected);
      errors++;
    end
    if (!ambiguous && uncounted != expected) begin
      $display("ERROR %0t: %0d samples lost before a receive reset were not counted, expected %0d",
               $realtime, uncounted, expected);
      errors++;
    end
    if (!stop_core && uncounted >= 0 && uncounted < 2) begin
      uncounted_seen[uncounted]++;
    end
    length_note = short_reset ? ", 5 ns long" : "";
    clock_note = stop_core ? ", core clock stopped" : "";
    edge_note = ambiguous ? " (edges coincide)" : "";
    edges_note = (edges_since_drop == 2) ? "2 or more" : $sformatf("%0d", edges_since_drop);
    $display("     reset %.3f ns after a drop%s%s, %s core edges between: %0d lost, %0d counted, %0d uncounted, %0d expected%s",
             offset, length_note, clock_note, edges_note, drops_at_reset, pulses, uncounted, expected, edge_note);
    $display("     last overflow pulse at core edge %0d after the reset, rx_lost at edge %0d", last_pulse_edge,
             rx_lost_edge);

    // the reset's gap in the stream hides these samples
    overflow_total -= pulses;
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

    // receive reset alone in mid-overflow, swept over three core cycles
    // (most of a sample period at ratio 2) after a drop
    uncounted_seen = '{0, 0};
    for (int p = 0; p < 12; p++) begin
      overflow_reset((p + 0.31) * 101.7253 * ((ratio > 3) ? 3.0 / ratio : 0.96) / 12.0, overflow_hold + p % 3, p % 2,
                     1'b0);
    end
    overflow_reset(30.0, overflow_hold, 1'b0, 1'b1);
    check_running("after receive resets in overflow");
    $display("     ratio %0d: %0d resets left one sample uncounted, %0d none", ratio, uncounted_seen[1],
             uncounted_seen[0]);
    if (uncounted_seen[1] == 0 || (ratio > 3 && uncounted_seen[0] == 0)) begin
      $display("ERROR: the resets in overflow missed a side of the lost count's crossing");
      errors++;
    end
    check("gaps against overflow pulses", gap_total, overflow_total);
  endtask

  initial begin
    void'($value$plusargs("uncounted_bound=%d", uncounted_bound));
    void'($value$plusargs("rx_lost_edge=%d", rx_lost_edge_expected));
    void'($value$plusargs("overflow_hold=%d", overflow_hold));
    clear_on_rx_reset = $test$plusargs("clear_on_rx_reset");
    extra_pulse_on = $test$plusargs("extra_overflow_pulse");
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
