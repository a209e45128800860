`timescale 1ns/1ps
// Self-checking top-level testbench. The chip's side of the command, result
// and power-control ports runs on clk_pll or clk_ref as the switch protocol
// asks, never on the block's own clock. Every result packet is parsed and
// matched against what the models expect, and each run ends with BENCH PASS
// or BENCH FAIL.
module demod_tb;

  import demod_model_pkg::*;

  // ports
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

  // run control
  string  test_name;
  int     errors = 0;
  real    watchdog_ns = 0.0;
  bit     finished = 0;

  function automatic void fail(input string message);
    errors++;
    $display("[%0.1f ns] ERROR: %s", $realtime, message);
  endfunction

  function automatic void note(input string message);
    $display("[%0.1f ns] %s", $realtime, message);
  endfunction

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in test=%s)", errors, test_name);
    $finish;
  endtask

  // clocks
  real period_pll = 8.4771;
  real period_ref = 50.8626;
  real period_rx = 101.7253;
  bit  pll_stopped = 0;
  bit  ref_stopped = 0;
  real drive_delay = 1.0;

  // A stopped source sleeps until it is started again and then resumes on
  // its own grid of half periods, as if it had ticked through the stop.
  // Ticking idly through the PLL's stop took most of the idle run's time.
  task automatic resume_on_grid(input realtime last, input realtime half);
    longint steps;
    steps = longint'((($realtime - last) / half) + 0.5);
    while (last + steps * half <= $realtime)
      steps++;
    #(last + steps * half - $realtime);
  endtask

  initial begin
    realtime last;
    realtime half;
    clk_pll = 1'b0;
    #(0.37);
    last = $realtime;
    #(period_pll / 2.0);
    half = $realtime - last;
    forever begin
      if (!clk_pll && pll_stopped) begin
        last = $realtime;
        wait (!pll_stopped);
        resume_on_grid(last, half);
      end
      clk_pll = ~clk_pll;
      #(period_pll / 2.0);
    end
  end

  initial begin
    realtime last;
    realtime half;
    clk_ref = 1'b0;
    #(3.1);
    last = $realtime;
    #(period_ref / 2.0);
    half = $realtime - last;
    forever begin
      if (!clk_ref && ref_stopped) begin
        last = $realtime;
        wait (!ref_stopped);
        resume_on_grid(last, half);
      end
      clk_ref = ~clk_ref;
      #(period_ref / 2.0);
    end
  end

  initial begin
    clk_rx = 1'b0;
    #(11.3);
    forever begin
      #(period_rx / 2.0);
      clk_rx = ~clk_rx;
    end
  end

  // watchdog, checked every microsecond
  initial begin
    forever begin
      #1000;
      if (watchdog_ns > 0.0 && $realtime > watchdog_ns) begin
        fail($sformatf("watchdog: test=%s still running after %0.0f ns", test_name, watchdog_ns));
        finish_run();
      end
      if (errors >= 25) begin
        note("too many errors, stopping");
        finish_run();
      end
    end
  end

  // ---------------------------------------------------------------------
  // samples

  longint rx_edges = 0;
  realtime last_rx_edge;

  // core edges of the partner's source, counted at the edge itself, and
  // their count at each clk_rx edge
  longint core_edges = 0;
  longint hist_core_edges[65536];
  int     sample_mode = 0;

  // Sample k is on the pins when edge k writes it: it changes 20 ns after
  // edge k-1, inside the 5 ns to 50 ns window.
  always @(posedge clk_rx) begin
    rx_edges++;
    last_rx_edge = $realtime;
    hist_core_edges[rx_edges % 65536] = core_edges;
    #(20.0);
    drive_sample(rx_edges + 1);
  end

  // ---------------------------------------------------------------------
  // chip's side of the command, result and power-control ports

  typedef struct {
    bit [31:0] word;
    int        read_id;
    int        mark;
  } cmd_entry_t;

  cmd_entry_t cmd_queue[$];
  bit     partner_on_pll = 1;
  bit     partner_hold = 0;
  bit     switching = 0;
  bit     switch_target;
  int     switches_started = 0;
  longint cycle = 0;
  event   tick;

  // values on the ports at the coming edge
  logic        s_cmd_ready;
  logic        s_res_valid;
  logic [31:0] s_res_data;
  logic        s_pc_strobe;
  logic        s_pc_bit;
  logic        d_cmd_valid;
  logic        d_res_ready;
  bit [31:0]   held_word;
  bit          held_valid;
  bit          reoffer_pending;

  // res_ready pattern: 0 always, 1 random with ready_percent, 2 bursts
  int     ready_mode;
  int     ready_percent;
  int     ready_burst_left;
  bit     ready_burst_state;

  // counters
  longint cmd_words_accepted;
  longint res_words_taken;
  longint pc_decisions;
  int     read_ids_issued;
  longint mark_cycle[int];
  realtime mark_time[int];
  longint mark_rx_edges[int];
  real    mark_phase[int];

  // pll_ack seen through the chip's own synchroniser on clk_ref
  logic ack_meta;
  logic ack_sync;
  always @(posedge clk_ref) begin
    ack_sync = ack_meta;
    ack_meta = pll_ack;
  end

  // power-control decisions seen at the port
  typedef struct {
    longint cycle;
    realtime at;
    bit      decision;
    longint  rx_edges;
    longint  core_edges;
  } pc_entry_t;
  pc_entry_t pc_log[$];

  // models on the chip's side
  cmd_parser_model parser;
  global_reg_model globals;

  // registers of the units: reset value, writable bits and bits a read compares
  bit [30:0] unit_value[REG_WORDS];
  bit [30:0] unit_write_mask[REG_WORDS];
  bit [30:0] unit_read_mask[REG_WORDS];
  bit [30:0] unit_reset[REG_WORDS];

  // busy bits that a test has set going
  bit globals_live_busy;
  bit decoder_live_busy;

  // deinterleaver window as written by command
  bit [15:0] di_shadow[DI_WORDS];
  bit        di_known[DI_WORDS];

  // ---------------------------------------------------------------------
  // result packets

  class exp_packet;
    int        packet_type;
    int        length;
    int        tag;
    bit        any_tag;
    bit        any_length;
    bit [31:0] words[$];
    bit [31:0] masks[$];
    bit [31:0] switch_masks[$];
    int        switches;
    int        read_id;
    string     what;
  endclass

  class got_packet;
    int        packet_type;
    int        length;
    int        tag;
    bit [31:0] words[$];
    longint    header_cycle;
    realtime   header_time;
  endclass

  exp_packet exp_replies[$];
  exp_packet exp_frames[$];
  exp_packet exp_reports[$];
  got_packet reply_store[int];
  got_packet frame_log[$];
  got_packet report_log[$];
  got_packet event_log[$];
  bit        frames_free;
  bit        reports_free;

  // result assembly
  bit        in_packet;
  got_packet current;
  int        words_left;

  // event bookkeeping: causes since the last event packet, and which of
  // them the block must have sent by now
  bit     pend_overflow;
  bit     pend_rx_reset;
  bit     pend_drop;
  int     pend_words;
  bit     due_drop;
  bit     maybe_overflow;
  int     last_event_tag;
  bit     event_tag_known;
  int     events_seen;

  function automatic void clear_expectations();
    exp_replies.delete();
    exp_frames.delete();
    exp_reports.delete();
    pend_overflow = 0;
    pend_rx_reset = 0;
    pend_drop = 0;
    pend_words = 0;
    due_drop = 0;
  endfunction

  function automatic string packet_name(input int packet_type);
    case (packet_type)
      TYPE_REG_REPLY: return "REG_REPLY";
      TYPE_DI_REPLY: return "DI_REPLY";
      TYPE_SE_REPLY: return "SE_REPLY";
      TYPE_FRAME: return "FRAME";
      TYPE_SEARCH: return "SEARCH";
      TYPE_EVENT: return "EVENT";
      default: return "?";
    endcase
  endfunction

  function automatic void compare_packet(input exp_packet e, input got_packet g);
    int n;
    if (e.packet_type != g.packet_type) begin
      fail($sformatf("%s: expected a %s packet, got %s", e.what, packet_name(e.packet_type),
                     packet_name(g.packet_type)));
      return;
    end
    if (!e.any_tag && e.tag != g.tag)
      fail($sformatf("%s: %s tag %0d, expected %0d", e.what, packet_name(g.packet_type), g.tag, e.tag));
    if (!e.any_length && e.length != g.length) begin
      fail($sformatf("%s: %s length %0d, expected %0d", e.what, packet_name(g.packet_type), g.length, e.length));
      return;
    end
    n = (e.words.size() < g.words.size()) ? e.words.size() : g.words.size();
    for (int k = 0; k < n; k++) begin
      // A status read fetched after a switch that began while it waited may
      // show either source.
      if (k < e.switch_masks.size() && (switching || switches_started != e.switches))
        e.masks[k] &= ~e.switch_masks[k];
      if (((g.words[k] ^ e.words[k]) & e.masks[k]) != 0) begin
        fail($sformatf("%s: %s word %0d is %08h, expected %08h (mask %08h)", e.what,
                       packet_name(g.packet_type), k, g.words[k], e.words[k], e.masks[k]));
        return;
      end
    end
  endfunction

  function automatic void take_event(input got_packet g);
    bit [31:0] w;
    int words;
    events_seen++;
    event_log.push_back(g);
    if (g.length != 1) begin
      fail($sformatf("EVENT packet of length %0d", g.length));
      return;
    end
    w = g.words[0];
    if (event_tag_known && g.tag != ((last_event_tag + 1) % 8192))
      fail($sformatf("EVENT tag %0d after %0d", g.tag, last_event_tag));
    if (!event_tag_known && g.tag != 0)
      fail($sformatf("first EVENT tag after reset is %0d, not 0", g.tag));
    last_event_tag = g.tag;
    event_tag_known = 1;
    if (w[31:14] != 0)
      fail($sformatf("EVENT word %08h has reserved bits set", w));
    if (w[EVENT_TIMING_LOST] != (w[EVENT_OVERFLOW] | w[EVENT_RX_RESET]))
      fail($sformatf("EVENT word %08h: timing lost is not overflow or receive reset", w));
    if (w[EVENT_OVERFLOW] && !pend_overflow && !maybe_overflow)
      fail($sformatf("EVENT word %08h reports an overflow with none since the last event", w));
    if (w[EVENT_RX_RESET] && !pend_rx_reset)
      fail($sformatf("EVENT word %08h reports a receive reset with none since the last event", w));
    if (w[EVENT_CMD_DROP] && !pend_drop)
      fail($sformatf("EVENT word %08h reports a command drop with none since the last event", w));
    words = int'(w[13:4]);
    if (!w[EVENT_CMD_DROP] && words != 0)
      fail($sformatf("EVENT word %08h counts dropped words without the drop bit", w));
    if (words > pend_words && !(pend_words >= EVENT_WORDS_SATURATION && words == EVENT_WORDS_SATURATION))
      fail($sformatf("EVENT word %08h counts %0d dropped words, %0d were dropped since the last event", w, words,
                     pend_words));
    if (w[EVENT_OVERFLOW])
      pend_overflow = 0;
    if (w[EVENT_RX_RESET])
      pend_rx_reset = 0;

    // A saturated count stands for every word dropped since the last event.
    if (w[EVENT_CMD_DROP]) begin
      pend_words = (words >= pend_words || words == EVENT_WORDS_SATURATION) ? 0 : pend_words - words;
      pend_drop = (pend_words > 0);
      due_drop = due_drop && pend_drop;
    end
  endfunction

  function automatic void dispatch_packet(input got_packet g);
    exp_packet e;
    case (g.packet_type)
      TYPE_REG_REPLY, TYPE_DI_REPLY, TYPE_SE_REPLY: begin
        if (exp_replies.size() == 0) begin
          fail($sformatf("unexpected %s packet, tag %0d, length %0d", packet_name(g.packet_type), g.tag, g.length));
          return;
        end
        e = exp_replies.pop_front();
        compare_packet(e, g);
        if (e.read_id >= 0)
          reply_store[e.read_id] = g;
      end
      TYPE_FRAME: begin
        frame_log.push_back(g);
        if (exp_frames.size() > 0) begin
          e = exp_frames.pop_front();
          compare_packet(e, g);
        end else if (!frames_free) begin
          fail($sformatf("unexpected FRAME packet, tag %0d, length %0d", g.tag, g.length));
        end
      end
      TYPE_SEARCH: begin
        report_log.push_back(g);
        if (exp_reports.size() > 0) begin
          e = exp_reports.pop_front();
          compare_packet(e, g);
        end else if (!reports_free) begin
          fail($sformatf("unexpected SEARCH packet, tag %0d, length %0d", g.tag, g.length));
        end
      end
      TYPE_EVENT: take_event(g);
      default: fail($sformatf("result packet of type %0d", g.packet_type));
    endcase
  endfunction

  function automatic void res_word(input bit [31:0] word);
    string problem;
    res_words_taken++;
    if (!in_packet) begin
      problem = res_header_error(word);
      if (problem != "") begin
        fail(problem);
        return;
      end
      current = new();
      current.packet_type = int'(word[27:24]);
      current.length = int'(word[23:14]);
      current.tag = int'(word[13:1]);
      current.header_cycle = cycle;
      current.header_time = $realtime;
      words_left = current.length;
      in_packet = 1;
    end else begin
      current.words.push_back(word);
      words_left--;
    end
    if (in_packet && words_left == 0) begin
      in_packet = 0;
      dispatch_packet(current);
    end
  endfunction

  // ---------------------------------------------------------------------
  // expected replies, made when the read header is accepted

  function automatic bit [30:0] predict_reg(input int address, output bit [30:0] mask);
    bit [30:0] value;
    if (address < 16) begin
      value = globals.read(address);
      mask = globals.read_mask(address);
      if (address == REG_STATUS) begin
        value[STATUS_ON_PLL] = partner_on_pll;
        mask[STATUS_ON_PLL] = 1'b1;
        mask[STATUS_SEARCHER_BUSY] = !globals_live_busy;
        mask[STATUS_DECODER_BUSY] = !decoder_live_busy;
      end
    end else begin
      value = unit_value[address];
      mask = unit_read_mask[address];
    end
    return value;
  endfunction

  function automatic void expect_read(input int opcode, input int address, input int length, input int read_id);
    exp_packet e;
    bit [30:0] value;
    bit [30:0] mask;
    e = new();
    e.packet_type = reply_type(opcode);
    e.length = length;
    e.tag = address;
    e.read_id = read_id;
    e.switches = switches_started;
    e.what = $sformatf("%s at %0d", packet_name(e.packet_type), address);
    for (int k = 0; k < length; k++) begin
      case (opcode)
        OP_REG_READ: begin
          value = predict_reg(address + k, mask);
          e.words.push_back({1'b0, value});
          e.masks.push_back({1'b1, mask});
          e.switch_masks.push_back((address + k == REG_STATUS) ? (32'd1 << STATUS_ON_PLL) : 32'd0);
        end
        OP_DI_READ: begin
          e.words.push_back({16'd0, di_shadow[address + k]});
          e.masks.push_back(di_known[address + k] ? 32'hFFFFFFFF : 32'hFFFF0000);
        end
        default: begin
          e.words.push_back('0);
          e.masks.push_back('0);
        end
      endcase
    end
    exp_replies.push_back(e);
  endfunction

  function automatic void apply_reg_write(input int address, input bit [30:0] value);
    if (address < 16)
      globals.write(address, value);
    else
      unit_value[address] = (unit_value[address] & ~unit_write_mask[address]) | (value & unit_write_mask[address]);
    unit_written(address, value);
  endfunction

  function automatic void cmd_accepted(input cmd_entry_t entry);
    cmd_action_t actions[$];
    int words_before;
    int packets_before;
    cmd_words_accepted++;
    words_before = parser.total_words;
    packets_before = parser.total_packets;
    if (entry.mark != 0) begin
      mark_cycle[entry.mark] = cycle;
      mark_time[entry.mark] = $realtime;
      mark_rx_edges[entry.mark] = rx_edges;
      mark_phase[entry.mark] = $realtime - last_rx_edge;
    end
    parser.push(entry.word, actions);

    // The event may leave as soon as the words are dropped, and is due once
    // the next accepted header has taken effect.
    if (parser.total_words != words_before || parser.total_packets != packets_before) begin
      pend_drop = 1;
      pend_words += parser.total_words - words_before;
    end
    foreach (actions[k]) begin
      case (actions[k].kind)
        ACT_REPORT: begin
          globals.report_drops(actions[k].dropped_words, actions[k].bad_packets);
          due_drop = pend_drop;
        end
        ACT_REG_WRITE: apply_reg_write(actions[k].address, actions[k].data);
        ACT_DI_WRITE: begin
          di_shadow[actions[k].address] = actions[k].data[15:0];
          di_known[actions[k].address] = 1;
        end
        ACT_READ: expect_read(actions[k].opcode, actions[k].address, actions[k].length, entry.read_id);
        default: ;
      endcase
    end
  endfunction

  // ---------------------------------------------------------------------
  // the chip's side, one step per edge of its own source

  function automatic bit next_ready();
    case (ready_mode)
      0: return 1'b1;
      1: return ($urandom_range(99) < ready_percent);
      default: begin
        if (ready_burst_left == 0) begin
          ready_burst_state = ~ready_burst_state;
          ready_burst_left = ready_burst_state ? $urandom_range(40, 1) : $urandom_range(60, 1);
        end
        ready_burst_left--;
        return ready_burst_state;
      end
    endcase
  endfunction

  function automatic void partner_reset();
    cmd_queue.delete();
    in_packet = 0;
    words_left = 0;
    held_valid = 0;
    reoffer_pending = 0;
    parser.reset();
    globals.reset();
    for (int a = 0; a < REG_WORDS; a++)
      unit_value[a] = unit_reset[a];
    define_unit_registers();
    samples_restart();
    globals_live_busy = 0;
    decoder_live_busy = 0;
    clear_expectations();
    event_tag_known = 0;
  endfunction

  // The partner starts once the run has chosen its source.
  bit partner_go = 0;

  initial begin : partner
    wait (partner_go);
    forever begin
      if (partner_on_pll)
        @(posedge clk_pll);
      else
        @(posedge clk_ref);
      core_edges++;
      #(drive_delay);
      cycle++;

      // transfers at the edge just passed
      if (rst_n && d_cmd_valid && s_cmd_ready && cmd_queue.size() > 0)
        cmd_accepted(cmd_queue.pop_front());
      if (rst_n && s_res_valid && d_res_ready)
        res_word(s_res_data);
      if (rst_n && s_pc_strobe) begin
        pc_decisions++;
        pc_log.push_back('{cycle: cycle, at: $realtime, decision: s_pc_bit, rx_edges: rx_edges,
                           core_edges: core_edges});
      end

      // stream rules on the block's side
      if (!rst_n) begin
        if (cmd_ready !== 1'b0 || res_valid !== 1'b0 || pc_strobe !== 1'b0)
          fail($sformatf("in reset: cmd_ready %b res_valid %b pc_strobe %b", cmd_ready, res_valid, pc_strobe));
      end else if (!switching) begin
        if (s_res_valid && !d_res_ready && (res_valid !== 1'b1 || res_data !== s_res_data))
          fail($sformatf("res_data %08h withdrawn or changed to %b/%08h without a transfer", s_res_data,
                         res_valid, res_data));
        if (reoffer_pending && res_valid === 1'b1) begin
          if (res_data !== held_word)
            fail($sformatf("after the clock switch res_data is %08h, the pending word was %08h", res_data,
                           held_word));
          reoffer_pending = 0;
        end
      end else if (s_res_valid && !held_valid) begin
        held_word = s_res_data;
        held_valid = 1;
      end
      if (rst_n && (^{cmd_ready, res_valid, pc_strobe}) === 1'bx)
        fail("cmd_ready, res_valid or pc_strobe unknown out of reset");
      if (rst_n && res_valid === 1'b1 && (^res_data) === 1'bx)
        fail("res_data unknown while res_valid is 1");
      if (rst_n && pc_strobe === 1'b1 && pc_bit === 1'bx)
        fail("pc_bit unknown while pc_strobe is 1");

      s_cmd_ready = cmd_ready;
      s_res_valid = res_valid;
      s_res_data = res_data;
      s_pc_strobe = pc_strobe;
      s_pc_bit = pc_bit;

      // switch protocol: run on the new source once pll_ack follows
      if (switching && ack_sync == switch_target && partner_on_pll != switch_target) begin
        partner_on_pll = switch_target;
        switching = 0;
        partner_hold = 0;
        if (held_valid) begin
          reoffer_pending = 1;
          held_valid = 0;
        end
      end

      // next drives
      d_cmd_valid = rst_n && !partner_hold && cmd_queue.size() > 0;
      cmd_valid = d_cmd_valid;
      cmd_data = (cmd_queue.size() > 0) ? cmd_queue[0].word : $urandom();
      d_res_ready = rst_n && !partner_hold && next_ready();
      res_ready = d_res_ready;
      -> tick;
    end
  end

  // ---------------------------------------------------------------------
  // helpers for tests

  task automatic cycles(input int count);
    repeat (count) @(tick);
  endtask

  task automatic wait_ns(input real ns);
    #(ns);
  endtask

  function automatic void send_word(input bit [31:0] word, input int read_id = -1, input int mark = 0);
    cmd_queue.push_back('{word: word, read_id: read_id, mark: mark});
  endfunction

  function automatic void reg_write(input int address, input bit [30:0] value, input int mark = 0);
    send_word(cmd_header(OP_REG_WRITE, 1, address));
    send_word(data_word(value), -1, mark);
  endfunction

  function automatic void reg_write_block(input int address, input bit [30:0] values[$]);
    send_word(cmd_header(OP_REG_WRITE, values.size(), address));
    foreach (values[k])
      send_word(data_word(values[k]));
  endfunction

  function automatic int reg_read(input int address, input int length = 1, input int mark = 0);
    int id;
    id = read_ids_issued++;
    send_word(cmd_header(OP_REG_READ, length, address), id, mark);
    return id;
  endfunction

  function automatic void di_write(input int address, input bit [15:0] values[$]);
    int done;
    int chunk;
    done = 0;
    while (done < values.size()) begin
      chunk = values.size() - done;
      if (chunk > MAX_LENGTH)
        chunk = MAX_LENGTH;
      send_word(cmd_header(OP_DI_WRITE, chunk, address + done));
      for (int k = 0; k < chunk; k++)
        send_word(data_word({15'd0, values[done + k]}));
      done += chunk;
    end
  endfunction

  function automatic int mem_read(input int opcode, input int address, input int length);
    int id;
    id = read_ids_issued++;
    send_word(cmd_header(opcode, length, address), id);
    return id;
  endfunction

  task automatic wait_reply(input int id, output got_packet g, input int limit = 200000);
    int waited;
    waited = 0;
    while (!reply_store.exists(id)) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("no reply to read %0d after %0d cycles", id, limit));
        g = null;
        return;
      end
    end
    g = reply_store[id];
    reply_store.delete(id);
  endtask

  task automatic read_reg_value(input int address, output bit [30:0] value);
    got_packet g;
    int id;
    id = reg_read(address);
    wait_reply(id, g);
    value = (g != null && g.words.size() > 0) ? g.words[0][30:0] : '0;
  endtask

  task automatic wait_cmd_idle(input int limit = 400000);
    int waited;
    waited = 0;
    while (cmd_queue.size() > 0) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("command stream stalled with %0d words queued (cmd_ready %b)", cmd_queue.size(), cmd_ready));
        return;
      end
    end
  endtask

  // Waits until every expected reply, frame and report has arrived.
  task automatic wait_results(input int limit = 400000, input string what = "results");
    int waited;
    waited = 0;
    wait_cmd_idle(limit);
    while (exp_replies.size() > 0 || exp_frames.size() > 0 || exp_reports.size() > 0 || in_packet) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: still waiting after %0d cycles for %0d replies, %0d frames, %0d reports", what, limit,
                       exp_replies.size(), exp_frames.size(), exp_reports.size()));
        clear_expectations();
        return;
      end
    end
  endtask

  function automatic bit events_owed();
    return (pend_overflow && globals.event_enable[EVENT_OVERFLOW]) ||
           (pend_rx_reset && globals.event_enable[EVENT_RX_RESET]) ||
           (due_drop && globals.event_enable[EVENT_CMD_DROP]);
  endfunction

  // Every event packet that is due must have arrived by now.
  task automatic check_events_settled(input string what, input int settle = 200);
    int waited;
    waited = 0;
    while (events_owed() && waited < 20000) begin
      @(tick);
      waited++;
    end
    cycles(settle);
    if (events_owed())
      fail($sformatf("%s: event due but not sent (overflow %b, receive reset %b, drop %b with %0d words)", what,
                     pend_overflow, pend_rx_reset, due_drop, pend_words));
  endtask

  // ---------------------------------------------------------------------
  // resets and clock sources

  task automatic core_reset_pulse(input real low_ns);
    rst_n = 1'b0;
    partner_reset();
    #(low_ns);
    rst_n = 1'b1;
  endtask

  task automatic rx_reset_pulse(input real low_ns);
    rx_rst_n = 1'b0;
    #(low_ns);
    rx_rst_n = 1'b1;
  endtask

  // Switches the core to the requested source and returns once the chip's
  // side runs on it and the block accepts commands again.
  task automatic switch_source(input bit to_pll, input int limit = 20000);
    int waited;
    @(tick);
    pll_sel = to_pll;
    switches_started++;
    switch_target = to_pll;
    partner_hold = 1;
    switching = 1;
    cmd_valid = 1'b0;
    res_ready = 1'b0;
    d_cmd_valid = 1'b0;
    d_res_ready = 1'b0;
    waited = 0;
    while (switching) begin
      @(tick);
      waited++;
      if (waited > limit) begin
        fail($sformatf("pll_ack did not follow pll_sel=%b", to_pll));
        finish_run();
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // system time against samples written

  // Mean offset of SYSTIME from the count of clk_rx edges, over reads
  // spread across one sample period. Reads near the moment a sample becomes
  // visible differ by one, which moves the mean by a fraction; a lost or
  // repeated sample moves every read.
  task automatic time_offset(output real mean, input int reads = 8);
    got_packet g;
    int id;
    int offset;
    int low;
    int high;
    mean = 0.0;
    low = 1 << 30;
    high = -(1 << 30);
    for (int r = 0; r < reads; r++) begin
      @(posedge clk_rx);
      #(3.0 + r * (period_rx / reads));
      id = reg_read(REG_SYSTIME, 1, 1000 + r);
      wait_reply(id, g);
      if (g == null)
        return;
      offset = time_signed(int'(g.words[0][19:0]) - int'(mark_rx_edges[1000 + r] % TIME_MODULUS));
      mean += real'(offset) / reads;
      if (offset < low)
        low = offset;
      if (offset > high)
        high = offset;
    end
    if (high - low > 1)
      fail($sformatf("SYSTIME reads over one sample period spread by %0d samples", high - low));
  endtask

  function automatic void check_time_shift(input string what, input real offset_start, input real offset_end,
                                           input int expected);
    real moved;
    moved = offset_end - offset_start;
    if (moved - expected > 0.5 || moved - expected < -0.5)
      fail($sformatf("%s: system time moved %0.2f samples against the samples written, expected %0d", what, moved,
                     expected));
    else
      note($sformatf("%s: system time moved %0.2f samples against the samples written (expected %0d)", what, moved,
                     expected));
  endfunction

  // ---------------------------------------------------------------------
  // start of every run

  // In idle the PLL is off, as in slotted mode.
  task automatic start_clocks_and_reset(input bit on_pll);
    pll_stopped = !on_pll;
    partner_on_pll = on_pll;
    partner_go = 1;
    rst_n = 1'b0;
    rx_rst_n = 1'b0;
    pll_sel = on_pll;
    partner_on_pll = on_pll;
    switch_target = on_pll;
    cmd_valid = 1'b0;
    cmd_data = '0;
    res_ready = 1'b0;
    d_cmd_valid = 1'b0;
    d_res_ready = 1'b0;
    // Both sources run through reset, so the mux settles on the request.
    // The receive side comes out first, as at power-up.
    #(20 * period_ref);
    rx_rst_n = 1'b1;
    #(3 * period_rx);
    rst_n = 1'b1;
    for (int k = 0; k < 100 && ack_sync !== on_pll; k++)
      #(period_ref);
    if (ack_sync !== on_pll)
      fail($sformatf("pll_ack is %b after reset with pll_sel %b", pll_ack, on_pll));
    cycles(4);

    // The core leaving reset after the receive side is a core reset alone,
    // which raises no receive-reset event (clocking, reset of one domain
    // alone).
    begin
      bit [30:0] now;
      now = '0;
      for (int k = 0; k < 100 && now < 40; k++)
        read_reg_value(REG_SYSTIME, now);
    end
    samples_flowing();
    wait_ns(2000.0);
    void'(reg_read(REG_STATUS));
    wait_results(10000, "status after power-up");
    if (events_seen > 0)
      fail($sformatf("%0d event packets after power-up", events_seen));
  endtask

  initial begin : main
    errors = 0;
    finished = 0;
    parser = new();
    globals = new();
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
    res_ready = 1'b0;
    d_cmd_valid = 1'b0;
    d_res_ready = 1'b0;
    s_cmd_ready = 1'b0;
    s_res_valid = 1'b0;
    s_res_data = '0;
    s_pc_strobe = 1'b0;
    s_pc_bit = 1'b0;
    partner_on_pll = 1'b1;
    partner_hold = 1'b0;
    switching = 1'b0;
    held_valid = 1'b0;
    reoffer_pending = 1'b0;
    ready_mode = 0;
    ready_percent = 100;
    ready_burst_left = 0;
    ready_burst_state = 1'b0;
    cycle = 0;
    core_edges = 0;
    rx_edges = 0;
    in_packet = 0;
    words_left = 0;
    frames_free = 0;
    reports_free = 0;
    event_tag_known = 0;
    events_seen = 0;
    maybe_overflow = 0;
    sample_mode = 0;
    pll_stopped = 0;
    ref_stopped = 0;
    cmd_words_accepted = 0;
    res_words_taken = 0;
    pc_decisions = 0;
    read_ids_issued = 0;
    watchdog_ns = 0.0;
    for (int a = 0; a < DI_WORDS; a++) begin
      di_shadow[a] = '0;
      di_known[a] = 0;
    end
    define_unit_registers();
    for (int a = 0; a < REG_WORDS; a++)
      unit_value[a] = unit_reset[a];
    globals_live_busy = 0;
    decoder_live_busy = 0;
    clear_expectations();
    channel_reset();
    dec_model = new();

    if (!$value$plusargs("period_ns=%f", period_pll))
      period_pll = 8.4771;
    period_ref = period_pll * (50.8626 / 8.4771);
    period_rx = period_pll * (101.7253 / 8.4771);
    drive_delay = period_pll / 8.0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    note($sformatf("test=%s clk_pll %0.4f ns, clk_ref %0.4f ns, clk_rx %0.4f ns", test_name, period_pll,
                   period_ref, period_rx));
    run_test(test_name);
    finish_run();
  end

  `include "demod_tb_channel.sv"
  `include "demod_tb_registers.sv"
  `include "demod_tb_decode.sv"
  `include "demod_tb_rake.sv"
  `include "demod_tb_tests.sv"

endmodule
