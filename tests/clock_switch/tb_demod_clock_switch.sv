// Clock-switch test of the whole block. A chip-side partner, clocked by
// clk_pll or clk_ref and never by the block's internal clock, switches the
// core 50 times each way in mid-traffic, resets the core in mid-traffic,
// resets it during a switch 2 ns after a clk_pll edge, and moves pll_sel
// while rst_n is low. Every high and low phase of the glitch-free mux output
// is measured against half a clk_pll period, pll_ack must follow pll_sel and
// must never move on rst_n alone. The mux output is probed by name
// (CLK_MUX_NET); with NETLIST defined the bench uses the ports and that net
// only, so it also runs on the scan-inserted netlist.
`timescale 1ns / 10fs

`ifndef CLK_MUX_NET
`define CLK_MUX_NET dut.u_clk_mux.clk_out
`endif

module tb_demod_clock_switch;

  localparam realtime PLL_HALF = 8.4771 / 2.0;
  localparam realtime REF_HALF = 50.8630 / 2.0;
  localparam realtime RX_HALF = 101.7253 / 2.0;
  localparam realtime MIN_PHASE = 8.4771 / 2.0 - 0.0001;
  localparam realtime ACK_LIMIT = 5000.0;
  localparam int SWITCHES = 50;

  logic        clk_pll = 1'b0;
  logic        clk_ref = 1'b0;
  logic        clk_rx = 1'b0;
  logic        clk_scan = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_rst_n = 1'b0;
  logic        pll_sel = 1'b0;
  logic        pll_ack;
  logic [7:0]  rx_i = '0;
  logic [7:0]  rx_q = '0;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic        cmd_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_ready = 1'b0;
  logic        pc_strobe;
  logic        pc_bit;
  logic [7:0]  scan_out;

  int          errors = 0;
  int          switches [2];
  int          phases = 0;
  realtime     shortest = 1.0e9;
  realtime     last_edge = 0.0;
  logic        measuring = 1'b0;
  realtime     sel_changed_at = 0.0;
  int          commands = 0;
  int          results = 0;
  int          replies = 0;
  int          epoch_commands = 0;
  int          epoch_replies = 0;
  int          strobes = 0;
  int          words_left = 0;
  logic [3:0]  packet_type = '0;
  logic        partner_quiet = 1'b0;

  initial begin
    #0.37;
    forever #(PLL_HALF) clk_pll = ~clk_pll;
  end

  initial begin
    #3.1;
    forever #(REF_HALF) clk_ref = ~clk_ref;
  end

  initial begin
    #11.0;
    forever #(RX_HALF) clk_rx = ~clk_rx;
  end

  always #20.0 clk_scan = ~clk_scan;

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
    .scan_mode (1'b0),
    .scan_en   (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );

  // samples change 20 ns after each rising clk_rx, as a counter
  logic [15:0] rx_word = '0;
  always @(posedge clk_rx) begin
    #20.0;
    {rx_i, rx_q} = rx_word;
    rx_word = rx_word + 16'd1;
  end

  // ---------------------------------------------------------------------
  // mux output phases

  logic clk_mux_probe;
  assign clk_mux_probe = `CLK_MUX_NET ;

  always @(clk_mux_probe) begin
    if (measuring) begin
      phases++;
      if (clk_mux_probe !== 1'b0 && clk_mux_probe !== 1'b1) begin
        $display("ERROR %0t: mux output is %b", $realtime, clk_mux_probe);
        errors++;
      end else if ($realtime - last_edge < MIN_PHASE) begin
        $display("ERROR %0t: %s phase of %.3f ns on the mux output", $realtime,
                 clk_mux_probe ? "low" : "high", $realtime - last_edge);
        errors++;
      end
      if ($realtime - last_edge < shortest) begin
        shortest = $realtime - last_edge;
      end
    end
    last_edge = $realtime;
  end

  // ---------------------------------------------------------------------
  // pll_ack moves only towards pll_sel, and gets there in time

  always @(pll_ack) begin
    if (measuring && pll_ack !== pll_sel) begin
      $display("ERROR %0t: pll_ack moved to %b while pll_sel is %b", $realtime, pll_ack, pll_sel);
      errors++;
    end
  end

  task automatic select(input logic to_pll);
    pll_sel = to_pll;
    sel_changed_at = $realtime;
  endtask

  initial begin
    forever begin
      #100.0;
      if (measuring && pll_ack !== pll_sel && $realtime - sel_changed_at > ACK_LIMIT) begin
        $display("ERROR %0t: pll_ack has not followed pll_sel for %.0f ns", $realtime, $realtime - sel_changed_at);
        errors++;
        sel_changed_at = $realtime;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Chip-side partner. It runs on its own copy of the selected source, holds
  // cmd_valid and res_ready low from its change of pll_sel until it has seen
  // pll_ack follow and moved its own clock, and otherwise sends one-word
  // register reads of the ID register and parses the result stream. Every
  // read accepted since the last core reset must get exactly one reply.

  logic        partner_on_pll = 1'b0;
  logic        partner_hold = 1'b1;
  logic        partner_reset = 1'b1;
  logic [1:0]  partner_ack_sync = '0;
  localparam logic [31:0] READ_ID = {1'b1, 3'b101, 4'h2, 10'd1, 13'd0, 1'b0} | 32'(~^{1'b1, 3'b101, 4'h2, 10'd1, 13'd0});

  task automatic partner_edge();
    partner_ack_sync = {partner_ack_sync[0], pll_ack};
    if (partner_reset) begin
      words_left = 0;
      epoch_commands = 0;
      epoch_replies = 0;
    end
    if (cmd_valid && cmd_ready) begin
      commands++;
      epoch_commands++;
    end
    if (res_valid && res_ready) begin
      results++;
      if (words_left == 0) begin
        if (res_data[31:28] != 4'hA || ^res_data != 1'b1) begin
          $display("ERROR %0t: bad result header %h", $realtime, res_data);
          errors++;
        end
        packet_type = res_data[27:24];
        words_left = int'(res_data[23:14]);
        if (packet_type == 4'h1) begin
          replies++;
          epoch_replies++;
        end
      end else begin
        if (packet_type == 4'h1 && res_data != 32'h0DE70001) begin
          $display("ERROR %0t: register reply %h, expected the ID", $realtime, res_data);
          errors++;
        end
        words_left--;
      end
    end
    if (pc_strobe) begin
      strobes++;
    end
    if (partner_reset || partner_hold) begin
      cmd_valid <= 1'b0;
      res_ready <= 1'b0;
    end else begin
      if (!cmd_valid || cmd_ready) begin
        cmd_valid <= !partner_quiet && ($urandom_range(99) < 30);
        cmd_data <= READ_ID;
      end
      res_ready <= ($urandom_range(99) < 80);
    end
  endtask

  always @(posedge clk_pll) begin
    if (partner_on_pll) begin
      partner_edge();
    end
  end

  always @(posedge clk_ref) begin
    if (!partner_on_pll) begin
      partner_edge();
    end
  end

  task automatic partner_cycles(input int count);
    repeat (count) begin
      if (partner_on_pll) begin
        @(posedge clk_pll);
      end else begin
        @(posedge clk_ref);
      end
    end
  endtask

  // Request a source and follow the switch through: hold, wait for pll_ack,
  // move the partner's own clock, then release.
  task automatic switch_to(input logic to_pll);
    partner_cycles($urandom_range(40, 1));
    partner_hold = 1'b1;
    select(to_pll);
    fork
      begin
        while (partner_ack_sync[1] !== to_pll) begin
          @(posedge clk_ref);
        end
      end
      begin
        #(ACK_LIMIT * 1ns);
      end
    join_any
    disable fork;
    @(posedge clk_ref);
    partner_on_pll = to_pll;
    partner_cycles(2);
    partner_hold = 1'b0;
    switches[to_pll]++;
  endtask

  // Stop sending, let every reply arrive, and count them.
  task automatic account();
    partner_quiet = 1'b1;
    partner_cycles(300);
    if (epoch_replies != epoch_commands) begin
      $display("ERROR %0t: %0d register reads accepted, %0d replies", $realtime, epoch_commands, epoch_replies);
      errors++;
    end
    partner_quiet = 1'b0;
  endtask

  task automatic core_reset(input realtime length);
    account();
    rst_n = 1'b0;
    partner_reset = 1'b1;
    #(length * 1ns);
    rst_n = 1'b1;
    partner_cycles(4);
    partner_reset = 1'b0;
  endtask

  // ---------------------------------------------------------------------
  // Internal checks of the RTL: no sample lost or reordered, the FIFO
  // backlog, and the ports closed while the partner is on another source.
`ifndef NETLIST
  int          samples = 0;
  int          sample_gaps = 0;
  int          overflows = 0;
  int          backlog = 0;
  int          backlog_max [2];
  logic        have_sample = 1'b0;
  logic [15:0] last_sample;
  logic        expect_gap = 1'b0;

  always @(posedge dut.clk_core) begin
    if (dut.smp_valid) begin
      samples++;
      if (have_sample && {dut.smp_i, dut.smp_q} != last_sample + 16'd1) begin
        if (expect_gap) begin
          expect_gap = 1'b0;
        end else begin
          $display("ERROR %0t: sample %0d follows %0d", $realtime, {dut.smp_i, dut.smp_q}, last_sample);
          sample_gaps++;
          errors++;
        end
      end
      last_sample = {dut.smp_i, dut.smp_q};
      have_sample = 1'b1;
    end
    if (dut.fifo_overflow) begin
      overflows++;
      $display("ERROR %0t: receive FIFO overflow", $realtime);
      errors++;
    end
    if (measuring && (dut.cmd_ready || dut.res_valid) && dut.u_clk_mux.pll_enable !== partner_on_pll) begin
      $display("ERROR %0t: a port is open while the partner runs on the other source", $realtime);
      errors++;
    end
  end

  // The backlog counts written words not yet popped, taken from both pointers,
  // and the worst of each switch direction is kept.
  always @(posedge clk_rx) begin
    #1.0;
    backlog = int'(6'(dut.u_rx_fifo.wr_bin - dut.u_rx_fifo.rd_bin));
    if (dut.u_rx_fifo.wr_running && dut.u_rx_fifo.rd_running && backlog > backlog_max[pll_sel]) begin
      backlog_max[pll_sel] = backlog;
    end
  end

  // the case of the design review: reset while the block drains
  task automatic check_draining();
    if (dut.pop_enable !== 1'b0 || dut.mux_sel_pll !== 1'b1) begin
      $display("ERROR %0t: reset case not taken in the drain (pop_enable %b, mux_sel_pll %b)", $realtime,
               dut.pop_enable, dut.mux_sel_pll);
      errors++;
    end
  endtask
`else
  task automatic check_draining();
  endtask
`endif

  // ---------------------------------------------------------------------

  initial begin
    // power-up with the PLL running but not selected
    #500.0;
    rx_rst_n = 1'b1;
    rst_n = 1'b1;
    partner_cycles(6);
    measuring = 1'b1;
    partner_reset = 1'b0;
    partner_hold = 1'b0;
    partner_cycles(100);
`ifndef NETLIST
    expect_gap = 1'b1;
`endif

    for (int n = 0; n < SWITCHES; n++) begin
      switch_to(1'b1);
      partner_cycles($urandom_range(400, 100));
      switch_to(1'b0);
      partner_cycles($urandom_range(60, 20));

      if (n == 10) begin
        // core reset in mid-traffic, on clk_ref
`ifndef NETLIST
        expect_gap = 1'b1;
`endif
        core_reset(1500.0);
        partner_cycles(50);
      end
      if (n == 20) begin
        // core reset in mid-traffic, on clk_pll
        switch_to(1'b1);
        partner_cycles(300);
`ifndef NETLIST
        expect_gap = 1'b1;
`endif
        core_reset(800.0);
        partner_cycles(300);
        switch_to(1'b0);
      end
      if (n == 30) begin
        // reset in the drain of a switch to clk_ref, 2 ns after a clk_pll edge
        switch_to(1'b1);
        partner_cycles(300);
        account();
        partner_hold = 1'b1;
        select(1'b0);
        repeat (10) @(posedge clk_pll);
        #2.0;
        check_draining();
`ifndef NETLIST
        expect_gap = 1'b1;
`endif
        rst_n = 1'b0;
        partner_reset = 1'b1;
        #3000.0;
        if (pll_ack !== 1'b0) begin
          $display("ERROR %0t: the switch in reset did not complete", $realtime);
          errors++;
        end
        partner_on_pll = 1'b0;
        rst_n = 1'b1;
        partner_cycles(4);
        partner_reset = 1'b0;
        partner_hold = 1'b0;
        partner_cycles(50);
      end
      if (n == 40) begin
        // pll_sel moved both ways while rst_n is low
`ifndef NETLIST
        expect_gap = 1'b1;
`endif
        account();
        rst_n = 1'b0;
        partner_reset = 1'b1;
        #600.0;
        select(1'b1);
        #3000.0;
        select(1'b0);
        #3000.0;
        select(1'b1);
        #3000.0;
        partner_on_pll = 1'b1;
        rst_n = 1'b1;
        partner_cycles(4);
        partner_reset = 1'b0;
        partner_hold = 1'b0;
        partner_cycles(300);
        switch_to(1'b0);
      end
    end
    account();
    measuring = 1'b0;

    $display("switches to clk_pll %0d, to clk_ref %0d", switches[1], switches[0]);
    $display("mux output phases %0d, shortest %.3f ns", phases, shortest);
    $display("register reads %0d, result words %0d, replies %0d, power-control strobes %0d", commands, results,
             replies, strobes);
`ifndef NETLIST
    $display("samples %0d, unexplained gaps %0d, overflows %0d", samples, sample_gaps, overflows);
    $display("FIFO backlog at most %0d words switching to clk_pll, %0d switching to clk_ref",
             backlog_max[1], backlog_max[0]);
`endif
    if (switches[0] < SWITCHES || switches[1] < SWITCHES) begin
      $display("ERROR: too few switches");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS tb_demod_clock_switch");
    end else begin
      $display("FAIL tb_demod_clock_switch: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL tb_demod_clock_switch: watchdog");
    $finish;
  end

endmodule
