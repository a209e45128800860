// Clock-switch test of the whole block. A chip-side partner, clocked by
// clk_pll or clk_ref and never by the block's internal clock, switches the
// core 50 times each way in mid-traffic, resets the core in mid-traffic,
// resets it during a switch 2 ns after a clk_pll edge, and moves pll_sel
// while rst_n is low. It then resets the core in each state of a switch,
// both ways, with short and long pulses. Every high and low phase of the
// glitch-free mux output is measured against half a clk_pll period, pll_ack
// must follow pll_sel and must never move on rst_n alone. Every sample
// popped from the receive FIFO, every register read and every result word
// is checked, the ID against +block_id=HEX of the release under test.
// Inside the block the bench reads a few nets by name: the RTL's, or with
// NETLIST defined a netlist's, which tests/clock_switch/probes.tcl writes
// into probes.svh.
`timescale 1ns / 10fs

`ifdef NETLIST
`include "probes.svh"
`else
`define CLK_MUX_NET dut.u_clk_mux.clk_out
`define CORE_CLOCK dut.clk_core
`define SMP_VALID dut.smp_valid
`define SMP_WORD {dut.smp_i, dut.smp_q}
`define FIFO_OVERFLOW dut.fifo_overflow
`define PLL_ENABLE dut.u_clk_mux.pll_enable
`define REF_ENABLE dut.u_clk_mux.ref_enable
`define POP_ENABLE dut.pop_enable
`define PLL_REQUEST dut.u_clk_mux.pll_request
`define SWITCH_STATE dut.u_clock_switch.state
`define CORE_RESET dut.core_rst_n
`endif

module tb_demod_clock_switch;

  localparam realtime PLL_HALF = 8.4771 / 2.0;
  localparam realtime REF_HALF = 50.8630 / 2.0;
  localparam realtime RX_HALF = 101.7253 / 2.0;
  localparam realtime ACK_LIMIT = 5000.0;
  localparam int SWITCHES = 50;

  // Times are whole steps of 10 fs, so a phase under the bound is short by
  // at least one step, and the 1 fs allowance only absorbs the rounding of
  // the subtraction.
  localparam realtime MIN_PHASE = PLL_HALF;
  localparam realtime ROUNDING = 1.0e-6;

  // The partner's outputs change one input delay of the command stream
  // after its edge. The block's registers see its edge up to the clock's
  // insertion delay later, and must not take the new value at that edge.
  localparam realtime PARTNER_DELAY = 3.8;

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
  int          under_bound = 0;
  realtime     shortest = 1.0e9;
  realtime     shortest_high = 1.0e9;
  realtime     shortest_low = 1.0e9;
  realtime     shortest_steady = 1.0e9;
  realtime     shortest_switching = 1.0e9;
  logic        switching_at_edge = 1'b1;
  realtime     last_edge = 0.0;
  realtime     last_pll_rise = 0.0;
  realtime     mux_delay = 0.0;
  realtime     core_delay = 0.0;
  logic        measuring = 1'b0;
  realtime     sel_changed_at = 0.0;
  int          commands = 0;
  int          results = 0;
  int          replies = 0;
  int          epoch_commands = 0;
  int          epoch_replies = 0;
  int          strobes = 0;
  int          words_left = 0;
  logic        partner_quiet = 1'b0;
  int          skip_sample = -1;

  // Errors inside a reset case are counted for it, and each message is
  // printed once per case.
  logic        in_case = 1'b0;
  string       case_name = "";
  int          case_errors = 0;
  string       case_first = "";
  int          case_messages [string];

  task automatic flag(input string message);
    errors++;
    if (in_case) begin
      case_errors++;
      if (case_errors == 1) begin
        case_first = $sformatf("%.2f ns: %s", $realtime, message);
      end
      if (case_messages.exists(message)) begin
        case_messages[message]++;
        return;
      end
      case_messages[message] = 1;
    end
    $display("ERROR %0t: %s", $realtime, message);
  endtask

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

  // Samples change 20 ns after each rising clk_rx, as a counter. With
  // +skip_sample=N the counter leaves out the value N, for a run that the
  // sample check must fail.
  logic [15:0] rx_word = '0;
  initial begin
    void'($value$plusargs("skip_sample=%d", skip_sample));
  end

  always @(posedge clk_rx) begin
    #20.0;
    if (int'(rx_word) == skip_sample) begin
      rx_word = rx_word + 16'd1;
    end
    {rx_i, rx_q} = rx_word;
    rx_word = rx_word + 16'd1;
  end

  // ---------------------------------------------------------------------
  // mux output phases

  logic clk_mux_probe;
  logic core_clock_probe;
  assign clk_mux_probe = `CLK_MUX_NET ;
  assign core_clock_probe = `CORE_CLOCK ;

  always @(posedge clk_pll) begin
    last_pll_rise = $realtime;
  end

  // A switch may cut a pulse from the moment pll_sel moves until pll_ack
  // follows, and a reset may too. The phases that touch such a time must
  // be no shorter than the sources' own phases through the mux, which the
  // gate delays make differ from the sources' at the pins.
  always @(clk_mux_probe) begin
    realtime phase;
    logic    switching;
    phase = $realtime - last_edge;
    switching = pll_sel !== pll_ack || rst_n !== 1'b1;
    if (measuring) begin
      phases++;
      if (clk_mux_probe !== 1'b0 && clk_mux_probe !== 1'b1) begin
        flag($sformatf("mux output is %b", clk_mux_probe));
      end else if (phase < MIN_PHASE - ROUNDING) begin
`ifdef ANNOTATED
        under_bound++;
`else
        flag($sformatf("%s phase of %.5f ns on the mux output, under %.5f ns", clk_mux_probe ? "low" : "high",
                       phase, MIN_PHASE));
`endif
      end
      shortest = (phase < shortest) ? phase : shortest;
      if (clk_mux_probe === 1'b1) begin
        shortest_low = (phase < shortest_low) ? phase : shortest_low;
      end else begin
        shortest_high = (phase < shortest_high) ? phase : shortest_high;
      end
      if (switching || switching_at_edge) begin
        shortest_switching = (phase < shortest_switching) ? phase : shortest_switching;
      end else begin
        shortest_steady = (phase < shortest_steady) ? phase : shortest_steady;
      end
      if (clk_mux_probe === 1'b1 && pll_sel && pll_ack === 1'b1 && rst_n) begin
        mux_delay = $realtime - last_pll_rise;
      end
    end
    last_edge = $realtime;
    switching_at_edge = switching;
  end

  // clock insertion at the FIFO's output register, for the log
  always @(posedge core_clock_probe) begin
    if (measuring && pll_sel && pll_ack === 1'b1 && rst_n) begin
      core_delay = $realtime - last_pll_rise;
    end
  end

  // ---------------------------------------------------------------------
  // pll_ack moves only towards pll_sel, and gets there in time

  always @(pll_ack) begin
    if (measuring && pll_ack !== pll_sel) begin
      flag($sformatf("pll_ack moved to %b while pll_sel is %b", pll_ack, pll_sel));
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
        flag($sformatf("pll_ack has not followed pll_sel for %.0f ns", $realtime - sel_changed_at));
        sel_changed_at = $realtime;
      end
    end
  end

  // ---------------------------------------------------------------------
  // Chip-side partner. It runs on its own copy of the selected source, holds
  // cmd_valid and res_ready low from its change of pll_sel until it has seen
  // pll_ack follow and moved its own clock, and otherwise sends one-word
  // register reads of the ID register. Every read accepted since the last
  // core reset must get exactly one reply, and every result word must be
  // the reply header or the ID of the release under test. An offer is one
  // read held steady with res_ready until it is taken, whatever the
  // partner's clock.

  logic        partner_on_pll = 1'b0;
  logic        partner_hold = 1'b1;
  logic        partner_reset = 1'b1;
  logic [1:0]  partner_ack_sync = '0;
  localparam logic [31:0] READ_ID = {1'b1, 3'b101, 4'h2, 10'd1, 13'd0, 1'b0} | 32'(~^{1'b1, 3'b101, 4'h2, 10'd1, 13'd0});
  localparam logic [31:0] ID_REPLY = {4'hA, 4'h1, 10'd1, 13'd0, 1'b0} | 32'(~^{4'hA, 4'h1, 10'd1, 13'd0});
  logic [31:0] id_value = 'x;
  logic        offer_word = 1'b0;
  realtime     offer_taken_at = 0.0;

  initial begin
    if (!$value$plusargs("block_id=%h", id_value)) begin
      $display("ERROR: no +block_id=HEX, the ID of the release under test");
      errors++;
    end
  end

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
      if (offer_word) begin
        offer_word = 1'b0;
        offer_taken_at = $realtime;
      end
    end
    if (res_valid && res_ready) begin
      results++;
      if (words_left == 0) begin
        if (res_data !== ID_REPLY) begin
          flag($sformatf("result header %h, expected the ID reply header %h", res_data, ID_REPLY));
        end
        replies++;
        epoch_replies++;
        words_left = 1;
      end else begin
        if (res_data !== id_value) begin
          flag($sformatf("register reply %h, expected the ID %h", res_data, id_value));
        end
        words_left--;
      end
    end
    if (pc_strobe) begin
      strobes++;
    end
    if (offer_word) begin
      cmd_valid <= #(PARTNER_DELAY * 1ns) 1'b1;
      cmd_data <= #(PARTNER_DELAY * 1ns) READ_ID;
      res_ready <= #(PARTNER_DELAY * 1ns) 1'b1;
    end else if (partner_reset || partner_hold) begin
      cmd_valid <= #(PARTNER_DELAY * 1ns) 1'b0;
      res_ready <= #(PARTNER_DELAY * 1ns) 1'b0;
    end else begin
      if (!cmd_valid || cmd_ready) begin
        cmd_valid <= #(PARTNER_DELAY * 1ns) !partner_quiet && ($urandom_range(99) < 30);
        cmd_data <= #(PARTNER_DELAY * 1ns) READ_ID;
      end
      res_ready <= #(PARTNER_DELAY * 1ns) ($urandom_range(99) < 80);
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

  // Stop sending, let every reply arrive, and count them. The next count
  // starts from there.
  task automatic account();
    partner_quiet = 1'b1;
    partner_cycles(300);
    if (epoch_replies != epoch_commands) begin
      flag($sformatf("%0d register reads accepted, %0d replies", epoch_commands, epoch_replies));
    end
    epoch_commands = 0;
    epoch_replies = 0;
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
  // Inside the block: no sample lost or reordered, and the ports closed
  // while the partner is on another source. The FIFO's output register is
  // read at the falling edge of its own clock, when it has settled in the
  // netlist with the layout's delays too.
  int          samples = 0;
  int          sample_gaps = 0;
  int          overflows = 0;
  logic        have_sample = 1'b0;
  logic [15:0] sample;
  logic [15:0] last_sample;
  logic        expect_gap = 1'b0;

  // Set by the reset cases: a switch was pending at the release, so the
  // ports stay closed and nothing is popped; or none was, and the block may
  // open its ports before the partner has moved its clock.
  logic        ports_closed = 1'b0;
  logic        ports_open_allowed = 1'b0;

  // Nothing is popped while rst_n is low, and at power-up the netlist's
  // registers are unknown until the reset reaches them.
  always @(negedge core_clock_probe) begin
    if (rst_n === 1'b1 && `SMP_VALID !== 1'b0) begin
      sample = `SMP_WORD ;
      samples++;
      if (`SMP_VALID !== 1'b1 || $isunknown(sample)) begin
        flag($sformatf("sample %h, valid %b", sample, `SMP_VALID ));
        sample_gaps++;
      end else if (have_sample && sample != last_sample + 16'd1) begin
        if (expect_gap) begin
          expect_gap = 1'b0;
        end else begin
          flag($sformatf("sample %0d follows %0d", sample, last_sample));
          sample_gaps++;
        end
      end
      if (ports_closed) begin
        flag($sformatf("sample %0d popped with a switch pending since the release", sample));
      end
      last_sample = sample;
      have_sample = 1'b1;
    end
    if (rst_n === 1'b1 && `FIFO_OVERFLOW !== 1'b0) begin
      overflows++;
      flag("receive FIFO overflow");
    end

    // After a core reset the FIFO's flush keeps it from popping for several
    // hundred ns, so the permission to pop is checked as well.
    if (ports_closed && `POP_ENABLE !== 1'b0) begin
      flag($sformatf("pop_enable %b with a switch pending since the release", `POP_ENABLE ));
    end
    if (measuring && (cmd_ready || res_valid) && `PLL_ENABLE !== partner_on_pll && !ports_open_allowed) begin
      flag("a port is open while the partner runs on the other source");
    end
  end

  always @(posedge cmd_ready) begin
    if (ports_closed) begin
      flag("cmd_ready rose with a switch pending since the release");
    end
  end

  always @(posedge res_valid) begin
    if (ports_closed) begin
      flag("res_valid rose with a switch pending since the release");
    end
  end

  // The case of the design review: reset while the block drains. The
  // clk_ref stage is off then, so the PLL stage's request is mux_sel_pll.
  task automatic check_draining();
    if (`POP_ENABLE !== 1'b0 || `PLL_REQUEST !== 1'b1) begin
      flag($sformatf("reset case not taken in the drain (pop_enable %b, PLL stage request %b)", `POP_ENABLE ,
                     `PLL_REQUEST ));
    end
  endtask

  // The backlog counts written words not yet popped, taken from both pointers
  // of the RTL, and the worst of each switch direction is kept.
`ifndef NETLIST
  int          backlog = 0;
  int          backlog_max [2];

  always @(posedge clk_rx) begin
    #1.0;
    backlog = int'(6'(dut.u_rx_fifo.wr_bin - dut.u_rx_fifo.rd_bin));
    if (dut.u_rx_fifo.wr_running && dut.u_rx_fifo.rd_running && backlog > backlog_max[pll_sel]) begin
      backlog_max[pll_sel] = backlog;
    end
  end

`endif

  // ---------------------------------------------------------------------
  // Core resets that meet a switch. Each case requests a source, pulls
  // rst_n low in one state of the switch and releases it at one point of
  // the mux's progress. A switch is pending at the release when pll_ack
  // differs from pll_sel at the pin: cmd_ready and res_valid must then stay
  // 0, and nothing may be popped, until a guard time after pll_ack follows.
  // With none pending, cmd_ready must be 1 in the first cycle after the
  // release. A read is offered and res_ready is 1 from the release on, but
  // where no switch is pending and the partner still runs on the old
  // source: the chip's rule then keeps its ports at 0 until it has moved.
  // The core reset empties the result queue, so the earliest result word
  // is the reply to that read.

  localparam logic [2:0] STATE_DRAIN = 3'd2;
  localparam logic [2:0] STATE_HOLD = 3'd3;
  localparam logic [2:0] STATE_SWITCH = 3'd4;
  localparam logic [2:0] STATE_GUARD = 3'd5;
  localparam int IN_WINDOW = 0;
  localparam int AFTER_ACK = 1;
  localparam int LONG_PULSE = 2;
  // A reset is asserted at least SHORT_RESET after the change of pll_sel,
  // and a short one lasts at least MIN_RESET: while both sources run the
  // specification allows any pulse that the reset pins take.
  localparam realtime SHORT_RESET = 100.0;
  localparam realtime MIN_RESET = 5.0;
  localparam realtime LONG_RESET = 1500.0;
  localparam realtime SEL_STEADY = 200.0;
  localparam realtime OFFER_LIMIT = 5000.0;
  localparam int CASE_TRIES = 20;

  // Guard times counted from pll_ack at the pin, and the latest reopening
  // of the ports after it (314 ns and 560 ns) with one cycle for delays.
  localparam realtime GUARD_PLL = 32 * 2.0 * PLL_HALF;
  localparam realtime GUARD_REF = 6 * 2.0 * REF_HALF;
  localparam realtime REOPEN_PLL = 314.0 + 2.0 * PLL_HALF;
  localparam realtime REOPEN_REF = 560.0 + 2.0 * REF_HALF;

  logic [2:0]  switch_state;
  logic        core_reset_probe;
  realtime     last_ref_fall = 0.0;
  realtime     reset_fell_at = 0.0;
  logic        partner_following = 1'b0;
  logic        partner_target = 1'b0;
  logic        offer_on_move = 1'b0;
  logic        watch_open = 1'b0;
  realtime     opened_at = 0.0;
  int          cases_run = 0;
  int          cases_failed = 0;

  assign switch_state = `SWITCH_STATE ;
  assign core_reset_probe = `CORE_RESET ;

  always @(negedge clk_ref) begin
    last_ref_fall = $realtime;
  end

  always @(posedge cmd_ready) begin
    if (watch_open) begin
      opened_at = $realtime;
      watch_open = 1'b0;
    end
  end

  // every core reset, for the classification of timing checks
  always @(negedge rst_n) begin
    reset_fell_at = $realtime;
  end

  always @(posedge rst_n) begin
    $display("core reset %.5f:%.5f", reset_fell_at, $realtime);
  end

  // The core reset synchroniser lets the core go at the second core edge
  // after rst_n rises, so its registers are held until then.
  always @(posedge rst_n) begin
    realtime released;
    realtime first_edge;
    released = $realtime;
    @(posedge core_clock_probe);
    first_edge = $realtime;
    @(posedge core_clock_probe);
    $display("core edges after the release at %.5f: %.5f, %.5f", released, first_edge, $realtime);
  end

  // The partner moves its clock as in a switch: one clk_ref edge after its
  // synchronised pll_ack follows, then two cycles on the new source.
  initial begin
    forever begin
      @(posedge clk_ref);
      if (partner_following && partner_ack_sync[1] === partner_target) begin
        @(posedge clk_ref);
        partner_on_pll = partner_target;
        partner_cycles(2);
        partner_following = 1'b0;
        ports_open_allowed = 1'b0;
        partner_hold = 1'b0;
        if (offer_on_move) begin
          offer_on_move = 1'b0;
          offer_word = 1'b1;
        end
      end
    end
  end

  function automatic string state_name(input logic [2:0] state);
    case (state)
      STATE_DRAIN: return "DRAIN";
      STATE_HOLD: return "HOLD";
      STATE_SWITCH: return "SWITCH";
      STATE_GUARD: return "GUARD";
      default: return $sformatf("state %0d", state);
    endcase
  endfunction

  function automatic string point_name(input int point);
    case (point)
      IN_WINDOW: return "short, released before pll_ack";
      AFTER_ACK: return "short, released after pll_ack";
      default: return "long";
    endcase
  endfunction

  function automatic realtime latest(input realtime a, input realtime b, input realtime c);
    realtime value;
    value = (a > b) ? a : b;
    return (value > c) ? value : c;
  endfunction

  // A release between the new stage's enable and pll_ack needs the old
  // stage still on when rst_n falls. Towards clk_ref that window is half a
  // clk_ref period from the falling edge that turns the stage on, so rst_n
  // falls 1 to 15 ns after a falling clk_ref edge: the stage turns on at the
  // second falling edge after it, 86 to 100 ns later.
  function automatic logic reset_fits(input logic to_pll, input int point);
    realtime phase;
    if (point != IN_WINDOW) begin
      return 1'b1;
    end
    if (to_pll) begin
      return `REF_ENABLE === 1'b1;
    end
    phase = $realtime - last_ref_fall;
    return `PLL_ENABLE === 1'b1 && phase >= 1.0 && phase <= 15.0;
  endfunction

  task automatic reset_case(input logic [2:0] target, input logic to_pll, input int point);
    logic    asserted;
    logic    pending;
    logic    first_offered;
    logic    new_stage;
    realtime delay;
    realtime entered;
    realtime t0;
    realtime stage_on_at;
    realtime ack_at;
    realtime release_at;
    realtime released_at;
    logic    reopened;
    int      tries;
    string   outcome;

    cases_run++;
    case_name = $sformatf("%0d, reset in %s towards %s, %s", cases_run, state_name(target),
                          to_pll ? "clk_pll" : "clk_ref", point_name(point));
    in_case = 1'b1;
    case_errors = 0;
    case_first = "";
    case_messages.delete();
    asserted = 1'b0;
    first_offered = 1'b0;
    pending = 1'b0;
    t0 = 0.0;
    ack_at = 0.0;
    released_at = 0.0;
    tries = 0;

    // Request the source, with every reply in, and wait for the state. A
    // try whose state passes before the reset fits is a plain switch, and
    // the case starts again.
    while (!asserted && tries < CASE_TRIES) begin
      tries++;
      if (partner_on_pll == to_pll) begin
        switch_to(!to_pll);
      end
      account();
      partner_quiet = 1'b1;
      partner_cycles($urandom_range(40, 1));
      partner_quiet = 1'b0;
      partner_hold = 1'b1;
      partner_target = to_pll;
      partner_following = 1'b1;
      select(to_pll);
      delay = (point == IN_WINDOW) ? 0.5 : real'($urandom_range(15, 1));
      entered = -1.0;
      while (!asserted && $realtime - sel_changed_at < ACK_LIMIT) begin
        #0.25;
        if (switch_state === target) begin
          if (entered < 0.0) begin
            entered = $realtime;
          end
          if ($realtime - entered >= delay && $realtime - sel_changed_at >= SEL_STEADY - SHORT_RESET &&
              reset_fits(to_pll, point)) begin
            t0 = $realtime;
            rst_n = 1'b0;
            partner_reset = 1'b1;
            expect_gap = 1'b1;
            asserted = 1'b1;
          end
        end else if (entered >= 0.0) begin
          break;
        end
      end
      if (!asserted) begin
        while (partner_following && $realtime - sel_changed_at < 2.0 * ACK_LIMIT) begin
          @(posedge clk_ref);
        end
      end
    end
    if (!asserted) begin
      flag($sformatf("reset case not taken in %s after %0d tries", state_name(target), tries));
    end else begin
      if (!partner_following || point == IN_WINDOW) begin
        offer_word = 1'b1;
      end else begin
        offer_on_move = 1'b1;
      end

      // release point
      stage_on_at = 0.0;
      ack_at = 0.0;
      release_at = t0 + LONG_RESET;
      if (point == IN_WINDOW) begin
        new_stage = to_pll ? `PLL_ENABLE : `REF_ENABLE ;
        while (new_stage !== 1'b1 && $realtime - t0 < LONG_RESET) begin
          #0.25;
          new_stage = to_pll ? `PLL_ENABLE : `REF_ENABLE ;
        end
        stage_on_at = $realtime;
        release_at = latest(t0 + MIN_RESET, sel_changed_at + SEL_STEADY, stage_on_at + 3.0);
      end else if (point == AFTER_ACK) begin
        while (pll_ack !== to_pll && $realtime - t0 < LONG_RESET) begin
          #0.25;
        end
        ack_at = $realtime;
        release_at = latest(t0 + MIN_RESET, sel_changed_at + SEL_STEADY, ack_at + 5.0);
      end
      if (release_at > $realtime) begin
        #(release_at - $realtime);
      end
      pending = pll_ack !== pll_sel;
      if (pending != (point == IN_WINDOW)) begin
        flag($sformatf("release not at its point: pll_ack %b, pll_sel %b, new stage on since %.2f ns", pll_ack,
                       pll_sel, stage_on_at));
      end
      if (pending) begin
        ports_closed = 1'b1;
      end else if (partner_following) begin
        ports_open_allowed = 1'b1;
      end
      watch_open = 1'b1;
      rst_n = 1'b1;
      partner_reset = 1'b0;
      released_at = $realtime;

      // ports after the release
      if (!pending) begin
        while (core_reset_probe !== 1'b1 && $realtime - released_at < 1000.0) begin
          #0.1;
        end
        if (core_reset_probe !== 1'b1) begin
          flag("the core reset is not released 1 us after rst_n");
        end else begin
          @(negedge core_clock_probe);
          @(negedge core_clock_probe);
          first_offered = cmd_valid === 1'b1;
          if (cmd_ready !== 1'b1) begin
            flag($sformatf("cmd_ready %b in the first cycle after the release, with no switch pending", cmd_ready));
          end
        end
      end else begin
        while (pll_ack !== to_pll && $realtime - released_at < ACK_LIMIT) begin
          #0.25;
        end
        ack_at = $realtime;
        #(to_pll ? GUARD_PLL : GUARD_REF);
        ports_closed = 1'b0;
        while (cmd_ready !== 1'b1 && $realtime - ack_at < (to_pll ? REOPEN_PLL : REOPEN_REF)) begin
          #0.25;
        end
        if (cmd_ready !== 1'b1) begin
          flag($sformatf("ports still closed %.0f ns after pll_ack followed", $realtime - ack_at));
        end
      end
      while ((offer_word || offer_on_move) && $realtime - released_at < OFFER_LIMIT) begin
        #1.0;
      end
      if (offer_word || offer_on_move) begin
        flag($sformatf("the read offered at the release is not taken within %.0f ns", OFFER_LIMIT));
      end
    end

    // every word accepted since the reset answered once
    reopened = !watch_open;
    ports_closed = 1'b0;
    ports_open_allowed = 1'b0;
    watch_open = 1'b0;
    offer_word = 1'b0;
    offer_on_move = 1'b0;
    partner_cycles(100);
    account();

    if (!asserted) begin
      outcome = "not taken";
    end else if (pending) begin
      outcome = $sformatf("pulse %.2f ns from %.2f ns, switch pending at the release, ", released_at - t0, t0);
      if (!reopened) begin
        outcome = {outcome, "ports closed"};
      end else if (opened_at < ack_at) begin
        outcome = {outcome, $sformatf("ports open %.1f ns before pll_ack", ack_at - opened_at)};
      end else begin
        outcome = {outcome, $sformatf("ports open %.1f ns after pll_ack", opened_at - ack_at)};
      end
    end else begin
      outcome = $sformatf("pulse %.2f ns from %.2f ns, no switch pending, ", released_at - t0, t0);
      if (first_offered) begin
        outcome = {outcome, "read offered in the first cycle"};
      end else begin
        outcome = {outcome, "no read offered in the first cycle"};
      end
    end
    if (tries > 1) begin
      outcome = {outcome, $sformatf(", on try %0d", tries)};
    end
    if (case_errors == 0) begin
      $display("reset case %s: %s, PASS", case_name, outcome);
    end else begin
      cases_failed++;
      $display("reset case %s: %s, FAIL with %0d error(s), first at %s", case_name, outcome, case_errors, case_first);
    end
    in_case = 1'b0;
  endtask

  // Release 1.2 has no rule for a release with a switch pending, so its
  // runs leave those cases out with +pending_release_cases=0.
  task automatic reset_cases();
    logic [2:0] target;
    int pending_release_cases = 1;
    void'($value$plusargs("pending_release_cases=%d", pending_release_cases));
    if (pending_release_cases == 0) begin
      $display("reset cases: releases with a switch pending left out");
    end
    for (int state = 0; state < 4; state++) begin
      target = 3'(STATE_DRAIN + state);
      for (int point = IN_WINDOW; point <= LONG_PULSE; point++) begin
        if ((target != STATE_GUARD || point != IN_WINDOW) && (pending_release_cases != 0 || point != IN_WINDOW)) begin
          reset_case(target, 1'b1, point);
          reset_case(target, 1'b0, point);
        end
      end
    end
    $display("reset cases %0d, failed %0d", cases_run, cases_failed);
  endtask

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
    expect_gap = 1'b1;

    for (int n = 0; n < SWITCHES; n++) begin
      switch_to(1'b1);
      partner_cycles($urandom_range(400, 100));
      switch_to(1'b0);
      partner_cycles($urandom_range(60, 20));

      if (n == 10) begin
        // core reset in mid-traffic, on clk_ref
        expect_gap = 1'b1;
        core_reset(1500.0);
        partner_cycles(50);
      end
      if (n == 20) begin
        // core reset in mid-traffic, on clk_pll
        switch_to(1'b1);
        partner_cycles(300);
        expect_gap = 1'b1;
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
        expect_gap = 1'b1;
        rst_n = 1'b0;
        partner_reset = 1'b1;
        #3000.0;
        if (pll_ack !== 1'b0) begin
          flag("the switch in reset did not complete");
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
        expect_gap = 1'b1;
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
    reset_cases();
    account();
    measuring = 1'b0;

    $display("switches to clk_pll %0d, to clk_ref %0d", switches[1], switches[0]);
    $display("mux output phases %0d, shortest %.5f ns (high %.5f, low %.5f, steady %.5f, switching %.5f), bound %.5f ns",
             phases, shortest, shortest_high, shortest_low, shortest_steady, shortest_switching, MIN_PHASE);
    if (shortest_switching < shortest_steady - ROUNDING) begin
      $display("ERROR: a phase of %.5f ns while switching, shorter than the sources' own, %.5f ns",
               shortest_switching, shortest_steady);
      errors++;
    end
    $display("register reads %0d, result words %0d, replies %0d, power-control strobes %0d", commands, results,
             replies, strobes);
    $display("samples %0d, unexplained gaps %0d, overflows %0d", samples, sample_gaps, overflows);
`ifndef NETLIST
    $display("FIFO backlog at most %0d words switching to clk_pll, %0d switching to clk_ref",
             backlog_max[1], backlog_max[0]);
`endif
`ifdef ANNOTATED
    $display("delay from clk_pll to the mux output %.4f ns, to the FIFO output register's clock %.4f ns",
             mux_delay, core_delay);
    // With delays the mux gates rise and fall at different speeds, so even
    // a steady clk_pll leaves the mux with one phase short of half a
    // period. That is a miss of the bound, not a pulse cut by a switch.
    if (under_bound > 0) begin
      $display("MISS: %0d phases under %.5f ns, the shortest %.5f ns in steady running and %.5f ns while switching",
               under_bound, MIN_PHASE, shortest_steady, shortest_switching);
    end
    if (mux_delay <= 0.0) begin
      $display("ERROR: no delay from clk_pll to the mux output, so no layout delays are annotated");
      errors++;
    end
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
