// Clock switch unit test: the glitch-free mux, the core reset synchroniser
// on its output and the switch sequencer, as the top connects them. Each
// switch is checked cycle by cycle against the sequence (popping stops, the
// drain, the port hold, the mux request, the acknowledge, the guard), and
// every phase of the mux output against half a clk_pll period. It also
// powers up with the PLL stopped and recovers from a PLL that stops while it
// drives the core, the two cases that the counted clear exists for.
`timescale 1ns / 1ps

module tb_clock_switch;

  localparam realtime PLL_HALF = 8.4771 / 2.0;
  localparam realtime REF_HALF = 50.8626 / 2.0;
  localparam realtime MIN_PHASE = 8.4771 / 2.0 - 0.001;
  localparam int DRAIN_CYCLES = 12;
  localparam int HOLD_CYCLES = 2;

  logic    clk_pll = 1'b0;
  logic    clk_ref = 1'b0;
  logic    rst_n = 1'b0;
  logic    pll_sel = 1'b0;
  logic    clk_core;
  logic    core_rst_n;
  logic    pll_ack;
  logic    mux_sel_pll;
  logic    pop_enable;
  logic    port_hold;
  logic    pll_active;

  int      errors = 0;
  int      switches [2];
  realtime last_edge = 0.0;
  realtime shortest = 1.0e9;
  int      cycle = 0;
  int      pop_fall_cycle;
  int      hold_rise_cycle;
  int      request_cycle;
  int      ack_cycle;

  logic    pll_running = 1'b0;

  initial begin
    #1.3;
    forever begin
      #(PLL_HALF);
      if (pll_running || clk_pll) begin
        clk_pll = ~clk_pll;
      end
    end
  end

  initial begin
    #7.7;
    forever #(REF_HALF) clk_ref = ~clk_ref;
  end

  clock_mux_glitchfree u_clk_mux (
    .clk_pll (clk_pll),
    .clk_ref (clk_ref),
    .rst_n   (rst_n),
    .sel_pll (mux_sel_pll),
    .clk_out (clk_core),
    .pll_ack (pll_ack)
  );

  reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_n_in  (rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n)
  );

  clock_switch dut (
    .clk         (clk_core),
    .rst_n       (core_rst_n),
    .pll_sel     (pll_sel),
    .pll_ack     (pll_ack),
    .mux_sel_pll (mux_sel_pll),
    .pop_enable  (pop_enable),
    .port_hold   (port_hold),
    .pll_active  (pll_active)
  );

  // phases of the mux output
  always @(clk_core) begin
    if ($realtime > 1000.0) begin
      if (clk_core !== 1'b0 && clk_core !== 1'b1) begin
        $display("ERROR %0t: mux output unknown", $realtime);
        errors++;
      end else if ($realtime - last_edge < MIN_PHASE) begin
        $display("ERROR %0t: %s phase of %.3f ns", $realtime, clk_core ? "low" : "high", $realtime - last_edge);
        errors++;
      end
      if ($realtime - last_edge < shortest) begin
        shortest = $realtime - last_edge;
      end
    end
    last_edge = $realtime;
  end

  // reset outputs, and the ports free from the first edge after release
  always @(posedge clk_core) begin
    cycle++;
    #0.1;
    if (!core_rst_n) begin
      if (pop_enable !== 1'b0 || port_hold !== 1'b1 || mux_sel_pll !== pll_sel) begin
        $display("ERROR %0t: in reset pop_enable %b port_hold %b mux_sel_pll %b pll_sel %b", $realtime,
                 pop_enable, port_hold, mux_sel_pll, pll_sel);
        errors++;
      end
    end
  end

  always @(posedge core_rst_n) begin
    #0.1;
    if (port_hold !== 1'b0) begin
      $display("ERROR %0t: port_hold still high after the reset release", $realtime);
      errors++;
    end
  end

  // sequence marks, in core cycles
  always @(negedge pop_enable) pop_fall_cycle = cycle;
  always @(posedge port_hold) hold_rise_cycle = cycle;
  always @(mux_sel_pll) request_cycle = cycle;

  logic target;

  task automatic switch_to(input logic to_pll);
    target = to_pll;
    pll_sel = to_pll;
    wait (pop_enable === 1'b0);
    wait (mux_sel_pll === target);
    #1;
    if (hold_rise_cycle - pop_fall_cycle < DRAIN_CYCLES) begin
      $display("ERROR %0t: port hold %0d cycles after popping stopped", $realtime, hold_rise_cycle - pop_fall_cycle);
      errors++;
    end
    if (request_cycle - hold_rise_cycle < HOLD_CYCLES) begin
      $display("ERROR %0t: mux request %0d cycles after the port hold", $realtime, request_cycle - hold_rise_cycle);
      errors++;
    end
    fork
      begin
        wait (pll_ack === target);
        ack_cycle = cycle;
        wait (pop_enable === 1'b1 && port_hold === 1'b0);
      end
      begin
        #5us;
        $display("ERROR %0t: switch to %s did not complete", $realtime, to_pll ? "clk_pll" : "clk_ref");
        errors++;
      end
    join_any
    disable fork;
    if (cycle - ack_cycle < (to_pll ? 32 : 6)) begin
      $display("ERROR %0t: resumed %0d cycles after pll_ack", $realtime, cycle - ack_cycle);
      errors++;
    end
    if (pll_active !== to_pll) begin
      $display("ERROR %0t: pll_active %b after the switch", $realtime, pll_active);
      errors++;
    end
    switches[to_pll]++;
    #($urandom_range(3000, 500) * 1ns);
  endtask

  initial begin
    // power-up in reset with the PLL stopped: the PLL stage is cleared by count
    #1us;
    rst_n = 1'b1;
    wait (core_rst_n === 1'b1);
    if (pll_ack !== 1'b0 || u_clk_mux.ref_enable !== 1'b1) begin
      $display("ERROR %0t: no clk_ref after power-up with the PLL stopped", $realtime);
      errors++;
    end
    pll_running = 1'b1;
    #1us;
    for (int n = 0; n < 20; n++) begin
      switch_to(1'b1);
      switch_to(1'b0);
    end

    // pll_sel moved while rst_n is low: the mux follows it, pll_ack too
    rst_n = 1'b0;
    #400;
    pll_sel = 1'b1;
    #2us;
    if (pll_ack !== 1'b1) begin
      $display("ERROR %0t: pll_ack did not follow pll_sel in reset", $realtime);
      errors++;
    end
    pll_sel = 1'b0;
    #2us;
    if (pll_ack !== 1'b0) begin
      $display("ERROR %0t: pll_ack did not follow pll_sel in reset", $realtime);
      errors++;
    end
    rst_n = 1'b1;
    #2us;
    switch_to(1'b1);

    // reset during the drain, 2 ns after a clk_pll edge
    pll_sel = 1'b0;
    wait (pop_enable === 1'b0);
    repeat (3) @(posedge clk_pll);
    #2;
    rst_n = 1'b0;
    #3us;
    rst_n = 1'b1;
    #2us;
    if (pll_ack !== 1'b0 || pll_active !== 1'b0) begin
      $display("ERROR %0t: the switch in reset did not complete", $realtime);
      errors++;
    end
    switch_to(1'b1);

    // The PLL stops while it drives the core; the chip requests clk_ref and
    // asserts rst_n, and the PLL stage is cleared once clk_ref has counted.
    @(negedge clk_pll);
    pll_running = 1'b0;
    #1us;
    pll_sel = 1'b0;
    rst_n = 1'b0;
    #1us;
    rst_n = 1'b1;
    #1us;
    if (pll_ack !== 1'b0 || core_rst_n !== 1'b1 || u_clk_mux.ref_enable !== 1'b1) begin
      $display("ERROR %0t: no recovery from a stopped PLL", $realtime);
      errors++;
    end
    pll_running = 1'b1;
    #2us;
    switch_to(1'b1);
    switch_to(1'b0);

    $display("switches to clk_pll %0d, to clk_ref %0d, shortest phase %.3f ns", switches[1], switches[0], shortest);
    if (errors == 0) begin
      $display("PASS tb_clock_switch");
    end else begin
      $display("FAIL tb_clock_switch: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #3ms;
    $display("FAIL tb_clock_switch: watchdog");
    $finish;
  end

endmodule
