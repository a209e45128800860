// Runs of the top-level testbench, one per +test= value.

// ---------------------------------------------------------------------
// register map and windows

task automatic check_register_map(input string what);
  void'(reg_read(0, REG_WORDS));
  wait_results(100000, what);
endtask

task automatic check_global_registers();
  // identifier and reset values
  check_register_map("register map after reset");

  // event enable: bit 2 is not stored
  reg_write(REG_EVENT_ENABLE, 31'h0);
  void'(reg_read(REG_EVENT_ENABLE));
  reg_write(REG_EVENT_ENABLE, 31'h4);
  void'(reg_read(REG_EVENT_ENABLE));
  reg_write(REG_EVENT_ENABLE, 31'h1);
  void'(reg_read(REG_EVENT_ENABLE));
  reg_write(REG_EVENT_ENABLE, 31'h2);
  void'(reg_read(REG_EVENT_ENABLE));
  reg_write(REG_EVENT_ENABLE, 31'h7FFFFFFF);
  void'(reg_read(REG_EVENT_ENABLE));
  reg_write(REG_EVENT_ENABLE, 31'hF);

  // read-only and reserved words ignore writes
  reg_write(REG_ID, 31'h12345678);
  void'(reg_read(REG_ID));
  for (int a = 6; a < 16; a++)
    reg_write(a, 31'h7FFFFFFF);
  void'(reg_read(0, 16));
  wait_results(100000, "global registers");
endtask

task automatic check_di_window();
  bit [15:0] values[$];
  bit [30:0] wide;

  // every word, with bits above 15 set in the data words
  for (int a = 0; a < DI_WORDS; a++)
    values.push_back(16'($urandom()));
  send_word(cmd_header(OP_DI_WRITE, DI_WORDS, 0));
  for (int a = 0; a < DI_WORDS; a++) begin
    wide = {15'($urandom()), values[a]};
    send_word(data_word(wide));
  end
  void'(mem_read(OP_DI_READ, 0, DI_WORDS));
  void'(mem_read(OP_DI_READ, 511, 1));
  void'(mem_read(OP_DI_READ, 190, 70));
  wait_results(200000, "deinterleaver window");
endtask

// ---------------------------------------------------------------------
// malformed command input

int probe_value;

// A good packet that must take effect exactly once: one deinterleaver
// word written and read back, and the drop counters read.
function automatic void good_probe(input int address);
  bit [15:0] one[$];
  probe_value = (probe_value + 16'h1357) & 16'hFFFF;
  one.push_back(16'(probe_value));
  di_write(address, one);
  void'(mem_read(OP_DI_READ, address, 1));
  void'(reg_read(REG_DROP_COUNT));
  void'(reg_read(REG_STATUS));
endfunction

task automatic malformed_case(input string what, input bit [31:0] words[$], input int probe_address);
  foreach (words[k])
    send_word(words[k]);
  good_probe(probe_address);
  wait_results(100000, what);
  check_events_settled(what, 50);
endtask

task automatic malformed_packets();
  bit [31:0] words[$];
  bit [31:0] fake;

  probe_value = 16'h0A5A;

  // bad sync, with data words behind it
  words = '{cmd_header_raw(1, 3'b100, OP_DI_WRITE, 2, 40, 0), data_word(31'h111), data_word(31'h222)};
  malformed_case("bad sync", words, 300);

  // bad parity
  words = '{cmd_header_raw(1, CMD_SYNC, OP_DI_WRITE, 1, 41, 1), data_word(31'h333)};
  malformed_case("bad parity", words, 301);

  // unknown opcodes
  words = '{cmd_header_raw(1, CMD_SYNC, 0, 1, 5, 0), cmd_header_raw(1, CMD_SYNC, 6, 1, 5, 0),
            cmd_header_raw(1, CMD_SYNC, 15, 1, 5, 0), data_word(31'h44)};
  malformed_case("bad opcode", words, 302);

  // lengths of 0 and over 512
  words = '{cmd_header(OP_REG_READ, 0, 0), cmd_header(OP_DI_READ, 513, 0), cmd_header(OP_DI_READ, 1023, 0)};
  malformed_case("bad length", words, 303);

  // windows: past the end, and an address outside the window
  words = '{cmd_header(OP_REG_READ, 2, 127), cmd_header(OP_REG_WRITE, 1, 200), data_word(31'h55),
            cmd_header(OP_SE_READ, 2, 511), cmd_header(OP_DI_READ, 1, 512)};
  malformed_case("bad window", words, 304);

  // a write that would wrap from word 511 into word 0
  words = '{cmd_header(OP_DI_WRITE, 20, 500)};
  for (int k = 0; k < 20; k++)
    words.push_back(data_word(31'(16'hBEE0 + k)));
  malformed_case("write past word 511", words, 305);
  void'(mem_read(OP_DI_READ, 496, 16));
  void'(mem_read(OP_DI_READ, 0, 8));
  wait_results(100000, "words around a rejected wrap");

  // too long: two stray data words after a complete write
  words = '{cmd_header(OP_DI_WRITE, 1, 42), data_word(31'h0666), data_word(31'h0777), data_word(31'h0888)};
  malformed_case("too long", words, 306);

  // cut: a write that still expects words ends at the next header
  words = '{cmd_header(OP_DI_WRITE, 4, 50), data_word(31'h0901), data_word(31'h0902)};
  malformed_case("cut write", words, 307);
  void'(mem_read(OP_DI_READ, 50, 4));
  wait_results(100000, "cut write read back");

  // a data word that is a valid header but for bit 31, outside a packet
  fake = cmd_header(OP_DI_WRITE, 1, 60);
  fake[31] = 1'b0;
  fake[0] = ~fake[0];
  words = '{fake, data_word(31'h0ABC)};
  malformed_case("header image without bit 31", words, 308);

  // the same image as a data word inside a write is data
  words = '{cmd_header(OP_DI_WRITE, 2, 61), fake, data_word(31'h0DEF)};
  malformed_case("header image as data", words, 309);

  // after a rejected header, data words that look like headers stay dropped
  fake = cmd_header(OP_REG_WRITE, 1, REG_EVENT_ENABLE);
  fake[31] = 1'b0;
  fake[0] = ~fake[0];
  words = '{cmd_header_raw(1, CMD_SYNC, OP_REG_WRITE, 1, 200, 0), fake, data_word(31'h0)};
  malformed_case("header images after a rejected header", words, 310);
  void'(reg_read(REG_EVENT_ENABLE));
  wait_results(100000, "event enable kept");

  // a write cut by a rejected header
  words = '{cmd_header(OP_DI_WRITE, 3, 70), data_word(31'h0A01), cmd_header_raw(1, 3'b001, OP_DI_WRITE, 1, 71, 0),
            data_word(31'h0A02)};
  malformed_case("cut by a rejected header", words, 311);
  void'(mem_read(OP_DI_READ, 70, 3));
  wait_results(100000, "cut by a rejected header read back");

  // drop events switched off: counters only
  reg_write(REG_EVENT_ENABLE, 31'h3);
  words = '{cmd_header_raw(1, CMD_SYNC, 9, 1, 0, 0), data_word(31'h1), data_word(31'h2)};
  malformed_case("drop with its event disabled", words, 312);
  reg_write(REG_EVENT_ENABLE, 31'hF);

  // W1C clears the status bit and leaves the counters; a write clears
  // the drop counters and leaves the status
  reg_write(REG_STATUS, 31'hF);
  void'(reg_read(REG_DROP_COUNT));
  void'(reg_read(REG_STATUS));
  send_word(cmd_header_raw(1, 3'b011, OP_DI_WRITE, 1, 0, 0));
  void'(reg_read(REG_ID));
  reg_write(REG_DROP_COUNT, 31'h0);
  void'(reg_read(REG_DROP_COUNT));
  void'(reg_read(REG_STATUS));
  reg_write(REG_STATUS, 31'hF);
  void'(reg_read(REG_STATUS));
  wait_results(100000, "drop counters cleared");
  check_events_settled("drop counters cleared", 50);

  // event tags count on past 32
  for (int k = 0; k < 36; k++) begin
    send_word(cmd_header_raw(1, 3'b001, OP_REG_READ, 1, 0, 0));
    void'(reg_read(REG_ID));
    wait_results(100000, "one event each");
    check_events_settled("one event each", 20);
  end
  if (!event_tag_known || last_event_tag < 33)
    fail($sformatf("event tag %0d after 36 more drops", last_event_tag));

  // A disabled drop event keeps accumulating: two runs of 600 words go out
  // in one event once it is enabled, with the count saturated at 1023.
  reg_write(REG_EVENT_ENABLE, 31'h3);
  for (int r = 0; r < 2; r++) begin
    send_word(cmd_header_raw(1, 3'b110, OP_DI_WRITE, 1, 0, 0));
    for (int k = 0; k < 599; k++)
      send_word(data_word(31'(k)));
    good_probe(314 + r);
  end
  wait_results(200000, "two runs with the drop event disabled");
  check_events_settled("two runs with the drop event disabled", 50);
  reg_write(REG_EVENT_ENABLE, 31'hF);
  void'(reg_read(REG_DROP_COUNT));
  wait_results(100000, "drop event enabled again");
  check_events_settled("drop event enabled again", 50);

  // a long run of dropped words saturates the event's count
  send_word(cmd_header_raw(1, 3'b111, OP_DI_WRITE, 1, 0, 0));
  for (int k = 0; k < 1100; k++)
    send_word(data_word(31'(k)));
  good_probe(313);
  wait_results(200000, "long drop run");
  check_events_settled("long drop run", 50);
endtask

// Every writable field of the units takes a random value and reads back,
// with writes that would start work kept harmless: no finger or combiner
// enable, no sweep start, no decode rate and no long-code load.
task automatic check_unit_registers();
  bit [30:0] value;
  bit [30:0] keep_clear;
  for (int round = 0; round < 2; round++) begin
    for (int a = 16; a < REG_WORDS; a++) begin
      if (unit_write_mask[a] == 0 || a == COMB_LC_LOAD)
        continue;
      keep_clear = '0;
      if (a == SEARCH_CONTROL || a == COMB_CONTROL || a == DEC_CTRL)
        keep_clear = 31'h1;
      if (a == DEC_CMD)
        keep_clear = 31'hF;
      for (int f = 0; f < 4; f++)
        if (a == finger_reg(f, F_CONTROL))
          keep_clear = 31'h1;
      value = 31'($urandom()) & ~keep_clear;
      if (a == COMB_SCALE && value[4:0] > 21)
        value[4:0] = 5'd21;
      reg_write(a, value);
    end
    void'(reg_read(16, REG_WORDS - 16));
    wait_results(100000, "unit registers");
  end
  // every writable bit set and reserved bits read as zero, again with
  // nothing started
  for (int a = 16; a < REG_WORDS; a++) begin
    if (unit_write_mask[a] == 0 || a == COMB_LC_LOAD)
      continue;
    keep_clear = '0;
    if (a == SEARCH_CONTROL || a == COMB_CONTROL || a == DEC_CTRL)
      keep_clear = 31'h1;
    if (a == DEC_CMD)
      keep_clear = 31'hF;
    if (a == COMB_SCALE)
      keep_clear = 31'h0A;
    if (a == COMB_TRACKING)
      keep_clear = 31'h600000;
    for (int f = 0; f < 4; f++)
      if (a == finger_reg(f, F_CONTROL))
        keep_clear = 31'h1;
    reg_write(a, ~keep_clear);
  end
  void'(reg_read(16, REG_WORDS - 16));
  wait_results(100000, "unit registers, all ones");

  // read-only and unowned words of the units ignore writes
  for (int a = 16; a < REG_WORDS; a++)
    if (unit_write_mask[a] == 0)
      reg_write(a, 31'h7FFFFFFF);
  void'(reg_read(16, REG_WORDS - 16));
  wait_results(100000, "unit read-only and unowned words");

  // back to the reset values for the rest of the run
  for (int a = 16; a < REG_WORDS; a++)
    if (unit_write_mask[a] != 0 && a != COMB_LC_LOAD && a != DEC_CMD)
      reg_write(a, unit_reset[a]);
  wait_cmd_idle();
endtask

// An ASSIGN write alone moves a finger, disabled or not, to its target,
// and a CONTROL write moves nothing.
task automatic check_assign_alone();
  finger_view_t view;
  for (int f = 0; f < 4; f++)
    reg_write(finger_reg(f, F_ASSIGN), 31'(100 + 10 * f));
  wait_cmd_idle();
  wait_ns(200 * period_rx);
  read_fingers(view);
  for (int f = 0; f < 4; f++)
    if (view.offset[f] != 100 + 10 * f || view.slewing[f])
      fail($sformatf("finger %0d at offset %0d, slewing %b, after ASSIGN %0d", f, view.offset[f], view.slewing[f],
                     100 + 10 * f));
  for (int f = 0; f < 4; f++)
    reg_write(finger_reg(f, F_CONTROL), 31'h1F8);
  wait_cmd_idle();
  wait_ns(20 * period_rx);
  read_fingers(view);
  for (int f = 0; f < 4; f++)
    if (view.offset[f] != 100 + 10 * f || view.slewing[f])
      fail($sformatf("finger %0d at offset %0d, slewing %b, after a CONTROL write", f, view.offset[f], view.slewing[f]));
  for (int f = 0; f < 4; f++)
    reg_write(finger_reg(f, F_CONTROL), 31'h0);
  wait_cmd_idle();
endtask

task automatic test_packets();
  watchdog_ns = 4.0e6;
  sample_mode = 1;
  start_clocks_and_reset(1);
  check_global_registers();
  check_unit_registers();
  check_assign_alone();
  check_di_window();
  malformed_packets();
  if (events_seen == 0)
    fail("no EVENT packet seen for dropped command words");
endtask

// ---------------------------------------------------------------------
// backpressure, overflow and the 80 ms wrap

task automatic stream_under_backpressure(input string what, input int rounds);
  bit [15:0] values[$];
  int base;
  for (int r = 0; r < rounds; r++) begin
    values.delete();
    base = $urandom_range(DI_WORDS - 100);
    for (int k = 0; k < 64; k++)
      values.push_back(16'($urandom()));
    di_write(base, values);
    void'(mem_read(OP_DI_READ, 0, DI_WORDS));
    void'(reg_read(0, 16));
    void'(mem_read(OP_DI_READ, base, 64));
    if (r % 2 == 1) begin
      // a drop event interleaves with the replies
      send_word(data_word(31'(r)));
    end
  end
  wait_results(400000, what);
  check_events_settled(what, 100);
endtask

task automatic test_backpressure();
  real offset_start;
  real offset_end;
  int stop_samples;
  int lost;
  bit [30:0] count;
  longint edges_at_stop;

  watchdog_ns = 8.0e6;
  sample_mode = 1;
  start_clocks_and_reset(1);

  // random and bursty res_ready
  ready_mode = 1;
  ready_percent = 30;
  stream_under_backpressure("random res_ready", 4);
  ready_mode = 2;
  stream_under_backpressure("bursts of res_ready", 4);
  ready_mode = 1;
  ready_percent = 85;
  stream_under_backpressure("mostly ready", 2);
  ready_mode = 0;

  // Overflow: the core's source pauses while samples keep coming. The lost
  // count is exact while fewer than 32 samples are lost between two core
  // edges, so the pause loses about 13.
  time_offset(offset_start);
  wait_results(10000, "before overflow");
  stop_samples = 45;
  @(tick);
  edges_at_stop = rx_edges;
  maybe_overflow = 1;
  pll_stopped = 1;
  #(stop_samples * period_rx);
  pll_stopped = 0;
  pend_overflow = 1;
  globals.timing_event(STATUS_OVERFLOW);
  cycles(400);
  read_reg_value(REG_OVERFLOW_COUNT, count);
  lost = int'(count[15:0]);
  note($sformatf("overflow: %0d samples written during a pause of %0d sample periods, %0d lost", rx_edges - edges_at_stop,
                 stop_samples, lost));
  // Up to four more are lost after the core resumes, while the write side
  // still sees the old read pointer; each shifts system time by one.
  if (lost < fifo_samples_lost(stop_samples, 0) - 3 || lost > fifo_samples_lost(stop_samples, 0) + 1 + FIFO_RESUME_LOSS)
    fail($sformatf("OVERFLOW_COUNT %0d after %0d samples with no pop into a %0d-word FIFO", lost, stop_samples,
                   FIFO_DEPTH));
  void'(reg_read(REG_STATUS));
  wait_results(10000, "status after overflow");
  check_events_settled("overflow event");
  if (pend_overflow)
    fail("no overflow event");
  maybe_overflow = 0;
  time_offset(offset_end);
  check_time_shift("overflow", offset_start, offset_end, -lost);
  // timing lost is a W1C bit of its own: clearing overflow leaves it set
  reg_write(REG_STATUS, 31'h1);
  void'(reg_read(REG_STATUS));
  reg_write(REG_STATUS, 31'h4);
  void'(reg_read(REG_STATUS));
  reg_write(REG_OVERFLOW_COUNT, 31'd0);
  reg_write(REG_STATUS, 31'hF);
  read_reg_value(REG_OVERFLOW_COUNT, count);
  if (count[15:0] != 0)
    fail($sformatf("OVERFLOW_COUNT %0d after it was written", count[15:0]));
  void'(reg_read(REG_STATUS));
  wait_results(10000, "status cleared");

  // system time across the 80 ms wrap
  test_time_wrap();
endtask

task automatic test_time_wrap();
  real offset_start;
  real preset_offset;
  real wrapped;
  int preset;
  bit [30:0] value;
  time_offset(offset_start);
  preset = TIME_MODULUS - 2000;
  reg_write(REG_SYSTIME, 31'(preset), 2000);
  reg_write(COMB_CONTROL, 31'h79);
  reg_write(COMB_LC_LOAD, 31'h1);
  wait_cmd_idle();
  cycles(20);

  // the preset holds for the sample after the write
  time_offset(preset_offset);
  if (preset_offset - time_signed(preset - int'(mark_rx_edges[2000] % TIME_MODULUS)) > 3.0 ||
      preset_offset - time_signed(preset - int'(mark_rx_edges[2000] % TIME_MODULUS)) < -3.0)
    fail($sformatf("SYSTIME preset to %0d: offset %0.2f, expected about %0d", preset, preset_offset,
                   time_signed(preset - int'(mark_rx_edges[2000] % TIME_MODULUS))));

  // the combiner waits for a frame boundary, and the long code for its load
  read_reg_value(COMB_STATUS, value);
  if (value[0])
    fail("combiner writing frames before the frame boundary at the 80 ms wrap");
  read_reg_value(COMB_LC_LOAD, value);
  if (!value[0])
    fail("LC_LOAD not armed before the frame boundary at the 80 ms wrap");

  // Offsets are taken modulo 786,432, so they stay put across the wrap. The
  // frame strobe at the wrap loads the long code, and the combiner starts
  // its first frame five symbols later.
  wait_ns((2000 + 6 * SAMPLES_PER_SYMBOL) * period_rx);
  time_offset(wrapped);
  check_time_shift("80 ms wrap", preset_offset, wrapped, 0);
  read_reg_value(COMB_LC_LOAD, value);
  if (value[0])
    fail("LC_LOAD still armed after the frame boundary at the 80 ms wrap");
  read_reg_value(COMB_STATUS, value);
  if (!value[0])
    fail("combiner not writing frames after the frame boundary at the 80 ms wrap");
  reg_write(COMB_CONTROL, 31'h78);

  // a preset of 786,432 or more is taken modulo 786,432
  preset = TIME_MODULUS + 5000;
  reg_write(REG_SYSTIME, 31'(preset), 2001);
  wait_cmd_idle();
  cycles(20);
  time_offset(preset_offset);
  if (preset_offset - time_signed(5000 - int'(mark_rx_edges[2001] % TIME_MODULUS)) > 3.0 ||
      preset_offset - time_signed(5000 - int'(mark_rx_edges[2001] % TIME_MODULUS)) < -3.0)
    fail($sformatf("SYSTIME preset to %0d: offset %0.2f, expected about %0d", preset, preset_offset,
                   time_signed(5000 - int'(mark_rx_edges[2001] % TIME_MODULUS))));
endtask

// ---------------------------------------------------------------------
// each reset alone in mid-traffic

task automatic traffic_burst(input int rounds);
  bit [15:0] values[$];
  for (int r = 0; r < rounds; r++) begin
    values.delete();
    for (int k = 0; k < 32; k++)
      values.push_back(16'($urandom()));
    di_write(128 + 32 * (r % 8), values);
    void'(mem_read(OP_DI_READ, 128 + 32 * (r % 8), 32));
  end
endtask

task automatic test_resets();
  real offset_start;
  real offset_end;
  int shift;
  bit [30:0] t0;
  bit [30:0] t1;
  bit ack_moved;
  longint release_cycle;
  longint release_edges;
  longint fall_edges;
  longint accept_cycle;
  int id;
  got_packet g;

  watchdog_ns = 6.0e6;
  sample_mode = 1;
  start_clocks_and_reset(1);
  traffic_burst(4);
  wait_results(100000, "traffic before the resets");

  // rx_rst_n alone: time stops, the core keeps serving commands
  time_offset(offset_start);
  traffic_burst(8);
  cycles(30);
  // Assert late in a sample period, once the last sample has been popped.
  @(posedge clk_rx);
  #(0.8 * period_rx);
  fall_edges = rx_edges;
  rx_rst_n = 1'b0;
  pend_rx_reset = 1;
  globals.timing_event(STATUS_RX_RESET);
  cycles(40);
  read_reg_value(REG_SYSTIME, t0);
  wait_ns(20 * period_rx);
  read_reg_value(REG_SYSTIME, t1);
  if (t0 != t1)
    fail($sformatf("system time moved from %0d to %0d while the receive side was in reset", t0, t1));
  traffic_burst(2);
  wait_results(100000, "commands during a receive reset");
  @(posedge clk_rx);
  #(30.0);
  rx_rst_n = 1'b1;
  release_edges = rx_edges;
  traffic_burst(4);
  wait_results(100000, "after the receive reset");
  void'(reg_read(REG_STATUS));
  wait_results(100000, "status after the receive reset");
  check_events_settled("receive reset event");
  time_offset(offset_end);

  // The edges in reset write nothing, and after the release the FIFO
  // handshake drops samples for about ten sample periods.
  shift = int'(release_edges - fall_edges);
  note($sformatf("receive reset: %0d edges in reset, system time moved %0.2f against the samples written", shift,
                 offset_end - offset_start));
  if (offset_end - offset_start > -shift - 1.5 || offset_end - offset_start < -shift - 12.5)
    fail($sformatf("receive reset of %0d edges moved system time by %0.2f samples, not %0d less about 10", shift,
                   offset_end - offset_start, -shift));
  reg_write(REG_STATUS, 31'hF);
  void'(reg_read(REG_STATUS));
  wait_results(10000, "status cleared");

  // A second receive reset that starts before the FIFO has restarted from
  // the first gives no second event.
  @(posedge clk_rx);
  #(0.8 * period_rx);
  rx_rst_n = 1'b0;
  pend_rx_reset = 1;
  globals.timing_event(STATUS_RX_RESET);
  wait_ns(5 * period_rx);
  rx_rst_n = 1'b1;
  wait_ns(3 * period_rx);
  rx_rst_n = 1'b0;
  wait_ns(5 * period_rx);
  rx_rst_n = 1'b1;
  traffic_burst(2);
  wait_results(100000, "after two receive resets");
  check_events_settled("two receive resets");
  wait_ns(30 * period_rx);
  void'(reg_read(REG_STATUS));
  wait_results(10000, "status after two receive resets");
  read_reg_value(REG_SYSTIME, t0);
  wait_ns(10 * period_rx);
  read_reg_value(REG_SYSTIME, t1);
  if (time_signed(int'(t1) - int'(t0)) < 8 || time_signed(int'(t1) - int'(t0)) > 12)
    fail($sformatf("system time moved %0d in 10 sample periods after two receive resets", time_signed(int'(t1) - int'(t0))));
  reg_write(REG_STATUS, 31'hF);
  wait_cmd_idle();

  // rst_n alone, in the middle of command and result packets
  traffic_burst(8);
  cycles(150);
  ack_moved = 0;
  fork
    begin
      @(pll_ack);
      ack_moved = 1;
    end
    begin
      core_reset_pulse(10 * period_pll + 1.3);
    end
  join_any
  disable fork;
  release_cycle = cycle;
  release_edges = rx_edges;

  // a header offered at once is taken in the first cycle out of reset
  id = reg_read(REG_ID, 1, 3000);
  wait_reply(id, g);
  accept_cycle = mark_cycle.exists(3000) ? mark_cycle[3000] : -1;
  note($sformatf("first command after rst_n taken %0d cycles after the release", accept_cycle - release_cycle));
  if (accept_cycle < 0 || accept_cycle - release_cycle > 4)
    fail($sformatf("first command after rst_n taken %0d cycles after the release, not in the first cycle",
                   accept_cycle - release_cycle));
  check_register_map("register map after rst_n");
  wait_ns(3 * period_ref);
  if (ack_moved || pll_ack !== 1'b1)
    fail("pll_ack moved on rst_n");
  traffic_burst(4);
  wait_results(100000, "after the core reset");

  // a core reset on clk_ref leaves the mux there too
  switch_source(0);
  traffic_burst(2);
  cycles(20);
  core_reset_pulse(4 * period_ref + 3.0);
  id = reg_read(REG_STATUS, 1, 3001);
  wait_reply(id, g);
  wait_ns(3 * period_ref);
  if (pll_ack !== 1'b0)
    fail("pll_ack moved on rst_n on clk_ref");
  traffic_burst(2);
  wait_results(100000, "after the core reset on clk_ref");
  switch_source(1);
  release_edges = rx_edges;
  core_reset_pulse(10 * period_pll + 2.1);
  traffic_burst(1);
  wait_results(100000, "after the second core reset on clk_pll");

  // System time restarts at zero, and popping resumes 4 to 8 sample
  // periods after the release.
  read_reg_value(REG_SYSTIME, t0);
  note($sformatf("SYSTIME %0d with %0d samples written since rst_n rose", t0, rx_edges - release_edges));
  if (int'(t0) > int'(rx_edges - release_edges) - 3 || int'(t0) < int'(rx_edges - release_edges) - 9)
    fail($sformatf("SYSTIME %0d with %0d samples written since rst_n rose, popping not 4 to 8 samples after",
                   t0, rx_edges - release_edges));
  check_events_settled("after the core reset");

  // Recovery from a PLL that stops while it drives the core: the chip
  // requests clk_ref and holds rst_n low for more than 1 us; pll_ack falls
  // and the block runs on clk_ref.
  traffic_burst(2);
  wait_results(100000, "before the PLL stops");
  switching = 1;
  partner_hold = 1;
  d_cmd_valid = 1'b0;
  d_res_ready = 1'b0;
  cmd_valid = 1'b0;
  res_ready = 1'b0;
  partner_on_pll = 0;
  switch_target = 0;
  wait_ns(4 * period_ref);
  pll_stopped = 1;
  wait_ns(20 * period_pll);
  rst_n = 1'b0;
  partner_reset();
  pll_sel = 1'b0;
  switches_started++;
  wait_ns(1200.0);
  rst_n = 1'b1;
  for (int k = 0; k < 20 && ack_sync !== 1'b0; k++)
    wait_ns(period_ref);
  if (ack_sync !== 1'b0)
    fail("pll_ack still 1 after recovery from a stopped PLL");
  switching = 0;
  partner_hold = 0;
  id = reg_read(REG_ID, 1, 3002);
  wait_reply(id, g);
  check_register_map("register map after recovery from a stopped PLL");
  traffic_burst(2);
  wait_results(100000, "on clk_ref after the PLL stopped");
  pll_stopped = 0;
  wait_ns(20 * period_pll);
  switch_source(1);
  traffic_burst(2);
  wait_results(100000, "back on clk_pll");
endtask

// ---------------------------------------------------------------------
// clock switch in mid-traffic

// Rx edge whose sample decides group g, for the latest finger's offset.
function automatic longint decision_edge(input int group, input int offset, input int latest);
  return longint'(SAMPLES_PER_PCG) * group + 2 * SAMPLES_PER_SYMBOL - 4 + latest - offset;
endfunction

task automatic wait_edge(input longint target_edge);
  while (rx_edges < target_edge)
    @(posedge clk_rx);
endtask

// One switch to clk_pll and back. The PLL runs only from before its
// request until the core is back on clk_ref, as in slotted mode.
task automatic switch_pair(input longint to_ref_edge);
  ref_stopped = 0;
  pll_stopped = 0;
  wait_ns(20 * period_pll);
  traffic_burst(1);
  void'(reg_read(REG_STATUS));
  cycles($urandom_range(6, 1));
  switch_source(1);
  traffic_burst(1);
  void'(reg_read(REG_STATUS));
  if (to_ref_edge > 0) begin
    wait_edge(to_ref_edge);
    #(0.3 * period_rx);
  end else begin
    cycles($urandom_range(40, 4));
  end
  switch_source(0);
  pll_stopped = 1;
endtask

task automatic test_clock_switch();
  real offset_start;
  real offset_end;
  int offset;
  int first_pc;
  int latest;
  int decisions;
  longint edge_1;
  longint edge_2;
  longint next;
  finger_view_t view;

  watchdog_ns = 40.0e6;
  sample_mode = 1;
  start_clocks_and_reset(1);
  exact_time_offset(offset);
  sys_base = offset;

  // two rays, power control on, no symbol writes, no time tracking
  four_rays(2, 0.0, 3.0);
  sample_mode = 2;
  reg_write(COMB_CONTROL, 31'h7A);
  assign_fingers(2, 1, 1);
  traffic_burst(2);
  wait_locked(2, 12, view);
  latest = (view.offset[0] > view.offset[1]) ? view.offset[0] : view.offset[1];
  edge_1 = decision_edge(1, offset, latest);
  edge_2 = decision_edge(2, offset, latest);
  wait_results(100000, "before the switches");
  time_offset(offset_start);
  first_pc = pc_log.size();

  // Fifty switches each way in mid-traffic with random res_ready, spread
  // over the decisions of groups 1 and 2: the first from the sample that
  // decides group 1, while popping stops on clk_pll, and another just after
  // the sample that decides group 2.
  ready_mode = 1;
  ready_percent = 70;
  traffic_burst(1);
  wait_edge(edge_1);
  #(0.3 * period_rx);
  switch_source(0);
  pll_stopped = 1;
  for (int s = 1; s < 50; s++) begin
    next = edge_1 + (edge_2 - edge_1 + 2000) * s / 50;
    if (s == 40) begin
      wait_edge(edge_2 - 30);
      switch_pair(edge_2);
    end else begin
      wait_edge(next);
      switch_pair(0);
    end
  end
  ref_stopped = 0;
  pll_stopped = 0;
  wait_ns(20 * period_pll);
  switch_source(1);
  ready_mode = 0;
  wait_results(400000, "after the switches");
  check_events_settled("after the switches");
  time_offset(offset_end);
  check_time_shift("100 clock switches", offset_start, offset_end, 0);

  // one decision for each group, each with its bit
  decisions = check_pc_decisions(first_pc, offset, "clock switch", 1);
  note($sformatf("%0d power-control decisions across the switches", decisions));
  if (decisions != 2)
    fail($sformatf("%0d power-control decisions for groups 1 and 2 across the switches", decisions));
  read_fingers(view);
  if (!view.locked[0] || !view.locked[1])
    fail("fingers lost lock across the clock switches");
endtask

// ---------------------------------------------------------------------
// slotted idle: two fingers, the combiner and the decoder on clk_ref, one
// whole frame from the rays to its frame packet, bit-exact against the
// rake and decoder models

localparam int IDLE_PRESET_LEAD = 300;

// Scrambling bits of the symbols from a frame boundary whose long code was
// loaded with state at its first chip, and the power-control positions
// that follow from them.
function automatic void scramble_from_load(input logic [41:0] state, input logic [41:0] mask);
  for (int k = 0; k < 1536; k++) begin
    tx_scramble[k] = rake_model_pkg::lc_chip(state, mask);
    state = rake_model_pkg::lc_advance(state, 64);
  end
  tx_pc_first[0] = 0;
  for (int grp = 1; grp < 64; grp++)
    tx_pc_first[grp] = rake_model_pkg::pc_position(tx_scramble[24 * grp - 4], tx_scramble[24 * grp - 3],
                                                   tx_scramble[24 * grp - 2], tx_scramble[24 * grp - 1]);
endfunction

task automatic test_idle();
  int offset;
  int first_pc;
  int decisions;
  int preset;
  int frame_tag;
  longint wrap_edge;
  longint end_edge;
  logic [41:0] lc_mask;
  logic [41:0] lc_state;
  bit frame_bits[$];
  int level[384];
  bit [15:0] words[192];
  bit [30:0] value;
  decoder_model_pkg::int_queue_t rates;
  decoder_model_pkg::word_queue_t packet;
  exp_packet e;
  got_packet g;
  int id;
  finger_view_t view;

  watchdog_ns = 30.0e6;
  sample_mode = 1;
  start_clocks_and_reset(1);
  exact_time_offset(offset);
  rake_start(offset);

  // System time just before the 80 ms wrap, where frame 0 and its long
  // code start. The fingers keep their local time, so they reach their
  // rays only as many samples after the preset as it moved time, a little
  // after the wrap; the first symbols of the frame are then erased.
  preset = TIME_MODULUS - IDLE_PRESET_LEAD;
  timed_write(REG_SYSTIME, 31'(preset));
  sys_base = longint'(preset) - (rake_writes[rake_writes.size() - 1].rx_edge + 1);
  wrap_edge = longint'(TIME_MODULUS) - sys_base;

  // one full-rate frame, interleaved, scrambled and punctured, on two rays
  lc_mask = 42'h2B5_1C3A_9E47;
  lc_state = 42'h1F0_6D2B_3C85;
  build_frame(FULL, 1, frame_bits, level);
  channel_start = rx_edges;
  ray_count = 0;
  add_ray(1.0, 24.0, 200.0, 1.0 / 16384.0);
  add_ray(0.6, 150.0, -350.0, 1.0 / 16384.0);
  noise_sigma = 3.0;
  for (int k = 0; k < 1536; k++)
    tx_code[k] = (k < 384) ? (level[position_of(k)] < 0) : $urandom_range(1);
  for (int grp = 0; grp < 64; grp++)
    tx_pc_bit[grp] = $urandom_range(1);
  scramble_from_load(lc_state, lc_mask);
  tx_pc_enable = 1;
  sample_mode = 2;

  // fingers, long code and combiner, each write between two known samples
  for (int f = 0; f < 2; f++) begin
    timed_write(finger_reg(f, F_FREQ), 31'(int'(ray_freq[f] / FREQ_UNIT_HZ) & 'hFFFF));
    timed_write(finger_reg(f, F_ASSIGN), 31'(int'(ray_delay_now(f) + 0.5)));
    timed_write(finger_reg(f, F_CONTROL), 31'(1 | (1 << 1) | (1 << 2) | (traffic_walsh << 3)));
  end
  timed_write(COMB_LC_MASK_LO, 31'(lc_mask[30:0]));
  timed_write(COMB_LC_MASK_HI, 31'(lc_mask[41:31]));
  timed_write(COMB_LC_STATE_LO, 31'(lc_state[30:0]));
  timed_write(COMB_LC_STATE_HI, 31'(lc_state[41:31]));
  timed_write(COMB_LC_LOAD, 31'h1);
  timed_write(COMB_SCALE, 31'h806);
  timed_write(COMB_CONTROL, 31'h7B);
  frame_tag = 77;
  reg_write(DEC_FRAME_TAG, 31'(frame_tag));
  reg_write(DEC_CTRL, 31'h1);

  // into slotted mode before the wrap: clk_ref first, then the PLL stops
  switch_source(0);
  pll_stopped = 1;
  if (rx_edges + 40 > wrap_edge)
    fail("the setup ran past the 80 ms wrap");
  first_pc = pc_log.size();

  // A four-rate decode by command in bank 1 while the combiner fills bank 0.
  decode_tag = 100;
  decodes_issued = 0;
  for (int d = 0; d < 1; d++) begin
    bit bits[$];
    int noisy[384];
    build_frame(FULL, 40, bits, noisy);
    add_noise(noisy, 22.0);
    load_bank(1, noisy);
    decode_command(4'hF, 1, 0, decode_tag);
    expect_model_frames(4'hF, 1, 0, decode_tag, $sformatf("decode %0d in idle", d));
    decode_tag++;
    decodes_issued++;
    wait_frames(0, "idle decodes", 400000);
  end

  // The fingers lock early in the frame.
  wait_edge(wrap_edge + 8 * SAMPLES_PER_SYMBOL);
  read_fingers(view);
  if (!view.locked[0] || !view.locked[1])
    fail($sformatf("fingers not locked in idle: %b %b", view.locked[0], view.locked[1]));
  check_fingers_on_rays(view, 2, "idle");

  // A decode by command runs when the frame strobe comes, so the strobe's
  // request waits in the pending slot.
  wait_edge(wrap_edge + 385 * SAMPLES_PER_SYMBOL);
  decode_command(4'hF, 1, 0, decode_tag);
  expect_model_frames(4'hF, 1, 0, decode_tag, "decode by command before the frame strobe");
  decode_tag++;
  decodes_issued++;

  // The combiner reads symbol 383 out at system symbol 388 and starts the
  // decode of bank 0.
  frames_free = 1;
  end_edge = wrap_edge + 388 * SAMPLES_PER_SYMBOL + 40;
  wait_edge(end_edge);

  // Symbol writes stop, so that frame 1 leaves bank 1 to the decode by
  // command. CONTROL bit 0 acts only when a symbol is read out, so the
  // model takes the write anywhere in the middle of the symbol.
  wait_edge(wrap_edge + 388 * SAMPLES_PER_SYMBOL + 200);
  reg_write(COMB_CONTROL, 31'h7A, 6900);
  wait_cmd_idle();
  cycles(2);
  rake_writes.push_back('{rx_edge: mark_rx_edges[6900], address: COMB_CONTROL, value: 31'h7A});
  rake_feed(end_edge);
  if (rake.frame_q.size() != 1 || rake.frame_q[0].bank != 0 || rake.frame_q[0].rates != 15 || rake.frame_q[0].cont != 0)
    fail($sformatf("the rake model ended %0d frames", rake.frame_q.size()));
  check_bank_against_rake(0, 0, words);

  // the four packets of the frame strobe's decode, against the decoder
  // model run on the bank as read back
  for (int k = 0; k < 192; k++)
    dec_model.di_write(k, words[k]);
  rates = dec_model.decode_rates(4'hF, 0);
  while (frame_log.size() < 4 * decodes_issued + 4 && rx_edges < end_edge + 12000)
    cycles(100);
  if (frame_log.size() != 4 * decodes_issued + 4)
    fail($sformatf("%0d frame packets in idle, expected %0d", frame_log.size(), 4 * decodes_issued + 4));
  else begin
    foreach (rates[r]) begin
      packet = dec_model.decode_rate(rates[r], 0, 0, 8'(frame_tag));
      e = new();
      e.packet_type = TYPE_FRAME;
      e.tag = int'(packet[0][13:1]);
      e.length = int'(packet[0][23:14]);
      e.what = $sformatf("frame strobe decode, rate %0d", rates[r]);
      for (int k = 1; k < packet.size(); k++) begin
        e.words.push_back(packet[k]);
        e.masks.push_back('1);
      end
      compare_packet(e, frame_log[4 * decodes_issued + r]);
    end

    // the full-rate packet carries the bits sent, and its CRC passes
    g = frame_log[4 * decodes_issued];
    if (g.words.size() != 7 || g.words[0][3:0] != 4'b1100)
      fail($sformatf("frame strobe decode: full-rate information word %08h", g.words.size() > 0 ? g.words[0] : 0));
    else
      for (int k = 0; k < 184; k++)
        if (g.words[1 + k / 32][31 - k % 32] != frame_bits[k]) begin
          fail($sformatf("frame strobe decode: bit %0d differs from the bit sent", k));
          break;
        end
    note($sformatf("frame from the rays decoded: information word %08h", g.words.size() > 0 ? g.words[0] : 0));
  end
  frames_free = 0;

  // finger and combiner registers in the middle of a symbol, where no
  // finger ends a symbol, against the model
  while ((rx_edges + sys_base) % SAMPLES_PER_SYMBOL != 250)
    @(posedge clk_rx);
  id = reg_read(FINGER_BASE, 'h6B - FINGER_BASE);
  end_edge = rx_edges;
  wait_reply(id, g);
  rake_feed(end_edge + 10);
  if (g != null)
    for (int a = FINGER_BASE; a < 'h6B; a++)
      if (g.words[a - FINGER_BASE][30:0] != 31'(rake.read(a)))
        fail($sformatf("register %02h reads %08h, the rake model gives %08h", a, g.words[a - FINGER_BASE],
                       rake.read(a)));

  // every decision of the frame, against the model and the bits sent
  rake_match_decisions();
  if (rake_pc_matched != pc_log.size() - rake_pc_first || rake.pc_q.size() != 0)
    fail($sformatf("%0d decisions at the port, the rake model made %0d", pc_log.size() - rake_pc_first,
                   rake_pc_matched + rake.pc_q.size()));
  decisions = check_pc_decisions(first_pc, int'(sys_base), "idle", 1);
  note($sformatf("%0d power-control decisions in idle, %0d matched with the rake model", decisions,
                 rake_pc_matched));
  if (decisions < 15)
    fail($sformatf("%0d power-control decisions after group 0 in idle, expected 15 or 16", decisions));
  rake_on = 0;

  // a finger disabled while samples run
  reg_write(finger_reg(1, F_CONTROL), 31'h0);
  wait_ns(2 * SAMPLES_PER_SYMBOL * period_rx);
  read_fingers(view);
  if (!view.locked[0])
    fail("finger 0 lost lock when finger 1 was disabled");
  wait_results(400000, "end of idle");
endtask

// ---------------------------------------------------------------------
// every rate, loaded by command and decoded by DEC_CMD

int frames_checked;

task automatic clean_frame_case(input int rate, input bit bank, input int tag, input int amplitude,
                                input int flips);
  bit bits[$];
  int level[384];
  int symbol;
  int used[$];
  build_frame(rate, amplitude, bits, level);

  // a known error pattern: every repeat of some code symbols, far apart,
  // with the wrong sign
  for (int k = 0; k < flips; k++) begin
    symbol = 7 + k * (384 / repeat_count(rate) - 14) / (flips > 1 ? flips - 1 : 1);
    for (int r = 0; r < repeat_count(rate); r++)
      level[symbol * repeat_count(rate) + r] = -level[symbol * repeat_count(rate) + r] / 2;
  end
  load_bank(bank, level);
  check_model_clean(rate, bank, tag, bits, flips);
  decode_command(4'(1 << rate), bank, 0, tag);
  expect_clean_frame(rate, bank, tag, bits,
                     $sformatf("rate %0d, bank %0d, amplitude %0d, %0d symbol errors", rate, bank, amplitude, flips),
                     flips);
  wait_frames(0, "clean frame");
  frames_checked++;
endtask

task automatic noisy_frame_case(input int rate, input bit bank, input bit [3:0] mask, input int tag,
                                input int amplitude, input real sigma);
  bit bits[$];
  int level[384];
  build_frame(rate, amplitude, bits, level);
  add_noise(level, sigma);
  load_bank(bank, level);
  decode_command(mask, bank, 0, tag);
  expect_model_frames(mask, bank, 0, tag, $sformatf("noisy rate %0d frame, sigma %0.0f", rate, sigma));
  wait_frames(0, "noisy frame");
  frames_checked++;
endtask

task automatic test_rates();
  int tag;
  bit [30:0] value;
  int crc_failed;
  int sent;
  watchdog_ns = 30.0e6;
  sample_mode = 1;
  start_clocks_and_reset(1);
  frames_checked = 0;
  tag = 1;

  // noiseless full-scale frames at every rate, in both banks
  for (int rate = 0; rate < 4; rate++)
    for (int bank = 0; bank < 2; bank++)
      clean_frame_case(rate, bank[0], tag++, 127, 0);

  // known symbol-error patterns
  for (int rate = 0; rate < 4; rate++)
    clean_frame_case(rate, rate[0], tag++, 60, 1 + 2 * rate);

  // noisy frames, bit-exact against the model
  for (int rate = 0; rate < 4; rate++) begin
    noisy_frame_case(rate, 0, 4'(1 << rate), tag++, 30, 28.0);
    noisy_frame_case(rate, 1, 4'(1 << rate), tag++, 20, 45.0);
  end

  // all four rates of one frame, full rate first
  noisy_frame_case(FULL, 1, 4'hF, tag++, 40, 20.0);
  noisy_frame_case(QUARTER, 0, 4'hC, tag++, 40, 10.0);
  wait_results(200000, "frames");

  // packet counters against the packets seen
  read_reg_value(DEC_PACKETS, value);
  sent = frame_log.size();
  crc_failed = 0;
  foreach (frame_log[k])
    if (frame_log[k].words.size() > 0 && frame_log[k].words[0][2] && !frame_log[k].words[0][3])
      crc_failed++;
  if (value[15:0] != sent || value[30:16] != crc_failed)
    fail($sformatf("DEC_PACKETS %08h after %0d packets with %0d CRC failures", value, sent, crc_failed));
  reg_write(DEC_PACKETS, 0);
  read_reg_value(DEC_PACKETS, value);
  if (value != 0)
    fail($sformatf("DEC_PACKETS %08h after it was written", value));

  // a third request while one runs and one waits is dropped
  begin
    bit bits[$];
    int level[384];
    build_frame(HALF, 50, bits, level);
    load_bank(0, level);
    decode_command(4'h1, 0, 0, tag);
    expect_model_frames(4'h1, 0, 0, tag++, "first of three requests");
    decode_command(4'h2, 0, 0, tag);
    expect_model_frames(4'h2, 0, 0, tag++, "second of three requests");
    decode_command(4'h4, 0, 0, tag++);
    wait_frames(0, "requests");
    read_reg_value(DEC_OVERRUN, value);
    if (value[15:0] != 1)
      fail($sformatf("DEC_OVERRUN %0d after a request met a full queue", value[15:0]));
  end
  wait_results(100000, "after the overrun");

  frame_strobes_both_banks(tag);
  wait_results(100000, "after the frame strobes");
  symbol_write_meets_read(tag + 2);
  wait_results(100000, "after the symbol writes");
  note($sformatf("%0d frame packets checked", frame_log.size()));
endtask

// A combiner symbol write that meets a decoder read of its word waits one
// cycle and keeps its byte mask (decoder chapter, deinterleaver). System
// time is preset, in step with a clk_rx edge, to just before the read-out
// of index 0 of frame 1, and an eighth-rate decode of bank 1 starts a swept
// number of cycles later, so that one decode reads word 0 of the bank in
// the cycle of the symbol write. Position 0 holds 0 already, so every
// decode reads the same frame, and the other byte of the word must keep
// its value. The sweep is centred on 376 cycles, where the decode's first
// read meets the write in this RTL.
localparam int MEET_PRESET_LEAD = 30;
localparam int MEET_FIRST_DELTA = 368;
localparam int MEET_DELTAS = 16;

task automatic symbol_write_meets_read(input int tag);
  bit bits[$];
  int level[384];
  int mark;
  int id;
  longint target;
  got_packet g;

  build_frame(EIGHTH, 40, bits, level);
  level[0] = 0;
  level[1] = 85;
  load_bank(1, level);
  reg_write(COMB_CONTROL, 31'h01);
  wait_cmd_idle();
  for (int delta = MEET_FIRST_DELTA; delta < MEET_FIRST_DELTA + MEET_DELTAS; delta++) begin
    mark = 6500 + delta;
    send_word(cmd_header(OP_REG_WRITE, 1, REG_SYSTIME));
    wait_cmd_idle();
    @(posedge clk_rx);
    cycles(4);
    send_word(data_word(31'(389 * SAMPLES_PER_SYMBOL - MEET_PRESET_LEAD)), -1, mark);
    send_word(cmd_header(OP_REG_WRITE, 1, DEC_CMD));
    wait_cmd_idle();
    target = mark_cycle[mark] + delta;
    while (cycle < target - 2)
      @(tick);
    send_word(data_word({15'd0, 8'(tag), 2'b00, 1'b0, 1'b1, 4'h8}), -1, mark + 1000);
    expect_model_frames(4'h8, 1, 0, tag, $sformatf("decode against a symbol write, %0d cycles", delta));
    wait_cmd_idle();
    if (mark_cycle[mark + 1000] != target)
      fail($sformatf("DEC_CMD taken %0d cycles after the preset, not %0d", mark_cycle[mark + 1000] - mark_cycle[mark],
                     delta));
    wait_frames(0, "decodes against symbol writes");
    tag++;
  end
  reg_write(COMB_CONTROL, 31'h00);
  id = mem_read(OP_DI_READ, 256, 16);
  wait_reply(id, g);
endtask

// Frame strobes of frames 1 and 2, whose banks are 1 and 0. System time
// jumps to just before the read-out of a frame's first symbol and later of
// its last, so the combiner writes only indices 0 and 383 of each frame.
// With no finger on, both are written as 0, and the strobe's full-rate
// decode reads what was loaded by command around them.
task automatic frame_strobes_both_banks(input int tag);
  bit bits[$];
  int level[384];
  int frame_tag;

  frame_tag = tag & 'hFF;
  build_frame(FULL, 40, bits, level);
  add_noise(level, 20.0);
  load_bank(1, level);
  build_frame(FULL, 40, bits, level);
  add_noise(level, 20.0);
  load_bank(0, level);
  reg_write(DEC_FRAME_TAG, 31'(frame_tag));
  reg_write(DEC_CTRL, 31'h1);
  reg_write(COMB_CONTROL, 31'h09);
  wait_cmd_idle();

  // index 0 of frame 1 is read out at the boundary of system symbol 389,
  // its index 383 at that of symbol 772
  reg_write(REG_SYSTIME, 31'(389 * SAMPLES_PER_SYMBOL - 200));
  wait_ns(400 * period_rx);
  dec_model.symbol_write(1, 0, 8'd0);
  dec_model.symbol_write(1, 383, 8'd0);
  expect_model_frames(4'h1, 1, 0, frame_tag, "frame strobe of frame 1");
  reg_write(REG_SYSTIME, 31'(772 * SAMPLES_PER_SYMBOL - 200));
  wait_ns(400 * period_rx);

  // index 0 of frame 2 follows one symbol later, its index 383 at the
  // boundary of symbol 1156
  wait_ns(SAMPLES_PER_SYMBOL * period_rx);
  dec_model.symbol_write(0, 0, 8'd0);
  dec_model.symbol_write(0, 383, 8'd0);
  expect_model_frames(4'h1, 0, 0, (frame_tag + 1) & 'hFF, "frame strobe of frame 2");
  reg_write(REG_SYSTIME, 31'(1156 * SAMPLES_PER_SYMBOL - 200));
  wait_ns(400 * period_rx);
  reg_write(COMB_CONTROL, 31'h08);
  wait_frames(0, "frame strobes");
endtask

// ---------------------------------------------------------------------
// continuous decoding across frame boundaries, in idle

task automatic stream_case(input int rate, input int frames, input int amplitude, input real sigma,
                           input int first_tag);
  int level[384];
  bit bank;
  build_stream(rate, frames);
  for (int j = 1; j <= frames; j++) begin
    bank = (j - 1) % 2;
    // the bank of frame j-2 is free once its packet is in
    wait_frames(1, "continuous stream");
    stream_frame(rate, j, amplitude, level);
    if (sigma > 0.0)
      add_noise(level, sigma);
    load_bank(bank, level);
    decode_command(4'(1 << rate), bank, 1, first_tag + j);
    if (sigma > 0.0) begin
      expect_model_frames(4'(1 << rate), bank, 1, first_tag + j, $sformatf("noisy stream rate %0d, frame %0d", rate, j));
    end else begin
      expect_stream_frame(rate, bank, j, first_tag + j, $sformatf("stream rate %0d, frame %0d", rate, j));
      void'(dec_model.decode_rate(rate, bank, 1, 8'(first_tag + j)));
    end
  end
  wait_frames(0, "end of stream");
endtask

task automatic test_continuous();
  watchdog_ns = 60.0e6;
  sample_mode = 1;
  start_clocks_and_reset(0);

  // a clean stream over four frames, then a noisy one, at two rates
  stream_case(FULL, 4, 100, 0.0, 0);
  reg_write(DEC_STREAM, 1);
  dec_model.restart_stream();
  stream_case(FULL, 4, 30, 30.0, 10);

  // a change of rate starts a new stream
  stream_case(EIGHTH, 5, 100, 0.0, 20);
  stream_case(EIGHTH, 4, 12, 25.0, 30);
  wait_results(200000, "continuous");
endtask

// ---------------------------------------------------------------------
// search, bit-exact against the searcher model

localparam int NUM_CORRELATORS = 16;

typedef struct {
  int        start_time;
  bit [30:0] control;
  int        window;
  int        dwell1;
  int        dwell2;
  int        threshold;
  int        freq0;
  int        freq1;
} sweep_setup_t;

// Replays the recorded samples through a searcher model, taking the
// sample with system time t from rx edge t - shift, and starts each sweep
// at the start time that its report gives.
function automatic bit replay_sweeps(input int shift, input int num_correlators, input sweep_setup_t setups[$],
                                     input got_packet reports[$], input bit [31:0] energies[$], input bit verbose);
  searcher_model_pkg::searcher_model model;
  logic [31:0] words[6];
  logic [31:0] expected;
  int t;
  int t_end;
  int next;
  int got;
  bit good;
  model = new(num_correlators);
  good = 1;
  next = 0;
  got = 0;
  t = setups[0].start_time - 16;
  t_end = reports[reports.size() - 1].words[0][19:0] + 200000;
  while (got < reports.size() && t < t_end) begin
    if (next < setups.size() && t == setups[next].start_time) begin
      if (next > 0)
        model.report_taken();
      model.write_reg(SEARCH_WINDOW, 31'(setups[next].window));
      model.write_reg(SEARCH_DWELL1, 31'(setups[next].dwell1));
      model.write_reg(SEARCH_DWELL2, 31'(setups[next].dwell2));
      model.write_reg(SEARCH_THRESHOLD, 31'(setups[next].threshold));
      model.write_reg(SEARCH_FREQ0, 31'(setups[next].freq0));
      model.write_reg(SEARCH_FREQ1, 31'(setups[next].freq1));
      model.write_reg(SEARCH_CONTROL, setups[next].control);
      next++;
    end
    model.sample(hist_i[(t - shift) % HISTORY], hist_q[(t - shift) % HISTORY], 20'(t % TIME_MODULUS));
    if (model.pop_report(words)) begin
      if (words[0] !== res_header(TYPE_SEARCH, reports[got].length, reports[got].tag)) begin
        good = 0;
        if (verbose)
          fail($sformatf("sweep %0d: model report header %08h, the block sent tag %0d length %0d", got + 1, words[0],
                         reports[got].tag, reports[got].length));
      end
      for (int k = 1; k < 6; k++) begin
        if (k > reports[got].words.size() || words[k] !== reports[got].words[k - 1]) begin
          good = 0;
          if (verbose)
            fail($sformatf("sweep %0d: report word %0d is %08h, the model gives %08h", got + 1, k - 1,
                           (k > reports[got].words.size()) ? 32'hx : reports[got].words[k - 1], words[k]));
        end
      end
      got++;
    end
    t++;
  end
  if (got < reports.size()) begin
    good = 0;
    if (verbose)
      fail($sformatf("the model finished %0d of %0d sweeps", got, reports.size()));
  end
  for (int o = 0; o < energies.size(); o++) begin
    expected = model.se_word(o);
    if (energies[o] !== expected) begin
      good = 0;
      if (verbose)
        fail($sformatf("SE word %0d is %08h, the model gives %08h", o, energies[o], expected));
      if (verbose)
        break;
    end
  end
  return good;
endfunction

task automatic wait_reports(input int count, input string what, input int limit_ns = 8000000);
  realtime start;
  start = $realtime;
  while (report_log.size() < count) begin
    @(tick);
    if ($realtime - start > limit_ns) begin
      fail($sformatf("%s: %0d of %0d search reports after %0d ns", what, report_log.size(), count, limit_ns));
      return;
    end
  end
endtask

task automatic test_search();
  sweep_setup_t setups[$];
  sweep_setup_t setup;
  got_packet reports[$];
  got_packet g;
  bit [31:0] energies[$];
  real mean;
  int shift;
  int id;
  bit matched;
  bit [30:0] status;

  watchdog_ns = 30.0e6;
  start_clocks_and_reset(0);

  // three rays, one of them in the second frequency bin
  time_offset(mean);
  shift = int'($floor(mean + 0.5));
  sys_base = shift;
  add_ray(1.0, 100.0, 0.0);
  add_ray(0.7, 403.0, 30000.0);
  add_ray(0.45, 902.0, -2000.0);
  noise_sigma = 5.0;
  sample_mode = 2;
  reports_free = 1;

  // a single sweep
  setup = '{start_time: 0, control: 31'h5, window: 0, dwell1: 16, dwell2: 32, threshold: 400, freq0: 0, freq1: 800};
  reg_write(SEARCH_WINDOW, 31'(setup.window));
  reg_write(SEARCH_DWELL1, 31'(setup.dwell1));
  reg_write(SEARCH_DWELL2, 31'(setup.dwell2));
  reg_write(SEARCH_THRESHOLD, 31'(setup.threshold));
  reg_write(SEARCH_FREQ0, 31'(setup.freq0));
  reg_write(SEARCH_FREQ1, 31'(setup.freq1));
  reg_write(SEARCH_CONTROL, setup.control);
  setups.push_back(setup);
  wait_cmd_idle();
  cycles(50);
  read_reg_value(REG_STATUS, status);
  if (!status[STATUS_SEARCHER_BUSY])
    fail("STATUS shows the searcher idle during a sweep");
  wait_reports(1, "single sweep");

  // two sweeps back to back, with a new window and dwells
  setup = '{start_time: 0, control: 31'h7, window: 2, dwell1: 8, dwell2: 16, threshold: 350, freq0: -100, freq1: 800};
  reg_write(SEARCH_WINDOW, 31'(setup.window));
  reg_write(SEARCH_DWELL1, 31'(setup.dwell1));
  reg_write(SEARCH_DWELL2, 31'(setup.dwell2));
  reg_write(SEARCH_THRESHOLD, 31'(setup.threshold));
  reg_write(SEARCH_FREQ0, 31'(setup.freq0 & 'hFFFF));
  reg_write(SEARCH_FREQ1, 31'(setup.freq1));
  reg_write(SEARCH_CONTROL, setup.control);
  setups.push_back(setup);
  setups.push_back(setup);
  wait_reports(2, "first continuous sweep");
  reg_write(SEARCH_CONTROL, 31'h1);
  wait_reports(3, "second continuous sweep");
  cycles(200);
  read_reg_value(SEARCH_STATUS, status);
  if (status[0] || status[28:16] != 3)
    fail($sformatf("SEARCH_STATUS %08h after three sweeps", status));

  // A strong ray and dwells of 3 and 7 chips, which are not powers of two,
  // drive the scaled sums out of range and the energies into saturation.
  ray_gain[0] = 9.0;
  setup = '{start_time: 0, control: 31'h5, window: 0, dwell1: 3, dwell2: 7, threshold: 3000, freq0: 0, freq1: 800};
  reg_write(SEARCH_WINDOW, 31'(setup.window));
  reg_write(SEARCH_DWELL1, 31'(setup.dwell1));
  reg_write(SEARCH_DWELL2, 31'(setup.dwell2));
  reg_write(SEARCH_THRESHOLD, 31'(setup.threshold));
  reg_write(SEARCH_FREQ0, 31'(setup.freq0));
  reg_write(SEARCH_FREQ1, 31'(setup.freq1));
  reg_write(SEARCH_CONTROL, setup.control);
  setups.push_back(setup);
  wait_reports(4, "strong sweep");

  // energies of the last sweep
  id = mem_read(OP_SE_READ, 0, SE_WORDS);
  wait_reply(id, g);
  if (g != null)
    energies = g.words;
  foreach (report_log[k]) begin
    reports.push_back(report_log[k]);
    if (k < setups.size())
      setups[k].start_time = int'(report_log[k].words[0][19:0]);
    note($sformatf("sweep %0d: tag %0d, start %0d, %0d passed, best %08h %08h", k + 1, report_log[k].tag,
                   report_log[k].words[0][19:0], report_log[k].words[0][29:20], report_log[k].words[1],
                   report_log[k].words[2]));
  end
  if (reports.size() != 4 || energies.size() != SE_WORDS) begin
    fail("search run incomplete");
    return;
  end

  // the block's sample alignment is known to one sample; one of the three
  // must match to the bit
  matched = 0;
  for (int c = 0; c < 3 && !matched; c++) begin
    if (replay_sweeps(shift + (c == 0 ? 0 : c == 1 ? -1 : 1), NUM_CORRELATORS, setups, reports, energies, 0)) begin
      matched = 1;
      note($sformatf("reports and energies match the searcher model (alignment %0d)", c));
    end
  end
  if (!matched)
    void'(replay_sweeps(shift, NUM_CORRELATORS, setups, reports, energies, 1));

  // An abort sends no report and is not counted, and busy falls by the
  // 2 NC + 21st cycle after the write.
  reg_write(SEARCH_CONTROL, 31'h5);
  wait_cmd_idle();
  cycles(3000);
  read_reg_value(SEARCH_STATUS, status);
  if (!status[0])
    fail($sformatf("SEARCH_STATUS %08h during a sweep", status));
  reg_write(SEARCH_CONTROL, 31'h0, 7000);
  wait_cmd_idle();
  while (cycle < mark_cycle[7000] + 2 * NUM_CORRELATORS + 21)
    @(tick);
  read_reg_value(SEARCH_STATUS, status);
  if (status[0] || status[28:16] != 4)
    fail($sformatf("SEARCH_STATUS %08h after an aborted sweep", status));
  cycles(10000);
  if (report_log.size() != 4)
    fail($sformatf("%0d search reports after an aborted sweep, expected 4", report_log.size()));
endtask

// ---------------------------------------------------------------------
// fingers and combiner

int decode_tag;
int decodes_issued;
int decode_first_mark;

// Four-rate decodes of noisy full-rate frames, alternating banks, each bank
// loaded once the decode that used it has sent its packets.
task automatic keep_decoding(input int outstanding_packets);
  bit bits[$];
  int level[384];
  bit bank;
  if (exp_frames.size() > outstanding_packets)
    return;
  bank = decodes_issued % 2;
  build_frame(FULL, 40, bits, level);
  add_noise(level, 22.0);
  load_bank(bank, level);
  decode_command(4'hF, bank, 0, decode_tag, 5000 + decodes_issued);
  expect_model_frames(4'hF, bank, 0, decode_tag, $sformatf("decode %0d", decodes_issued));
  decode_tag = (decode_tag + 1) % 256;
  decodes_issued++;
endtask

// Marginal decode cost at the ports: one-rate decodes of a full-rate and a
// half-rate frame, each alone with res_ready high, from the acceptance of
// the DEC_CMD write to the frame header.
task automatic measure_decode_cost(output real per_bit);
  bit bits[$];
  int level[384];
  longint cost[2];
  for (int rate = 0; rate < 2; rate++) begin
    build_frame(rate, 127, bits, level);
    load_bank(rate[0], level);
    wait_cmd_idle();
    wait_results(100000, "before the timed decode");
    cycles(50);
    decode_command(4'(1 << rate), rate[0], 0, 200 + rate, 4000 + rate);
    expect_clean_frame(rate, rate[0], 200 + rate, bits, $sformatf("timed rate %0d decode", rate));
    wait_frames(0, "timed decode");
    cost[rate] = frame_log[frame_log.size() - 1].header_cycle - mark_cycle[4000 + rate];
    note($sformatf("rate %0d decode: %0d cycles from the command to the frame header", rate, cost[rate]));
  end
  per_bit = real'(cost[0] - cost[1]) / 96.0;
endtask

// The strongest offset of every sweep lies on one of the rays (the traffic
// channel, not orthogonal over a short dwell, can hide any one ray).
task automatic check_reports_plausible(input int window, input string what);
  int offset;
  real distance;
  bit near;
  foreach (report_log[k]) begin
    if (report_log[k].length != 5) begin
      fail($sformatf("%s: search report of length %0d", what, report_log[k].length));
      continue;
    end
    offset = int'(report_log[k].words[1][25:17]);
    near = 0;
    for (int r = 0; r < ray_count; r++) begin
      distance = real'(offset) - (ray_delay_now(r) - 8.0 * window) / 4.0;
      near |= (distance <= 2.5 && distance >= -2.5);
    end
    if (!near)
      fail($sformatf("%s: sweep %0d reports offset %0d strongest, which is on no ray", what, report_log[k].tag,
                     offset));
  end
endtask

task automatic test_workload();
  real per_bit;
  int offset;
  int first_pc;
  int latency;
  int latest;
  longint first_accept;
  longint last_word;
  finger_view_t view;

  watchdog_ns = 30.0e6;
  sample_mode = 1;
  start_clocks_and_reset(1);
  decode_tag = 1;
  decodes_issued = 0;

  // decode cost in a quiet window
  measure_decode_cost(per_bit);
  $display("FIGURE cycles_per_bit %0.3f", per_bit);

  // Rays with Doppler, fingers tracking, the searcher sweeping. System time
  // is not preset: a finger moves one sample per sample, so a preset would
  // keep every finger slewing for as many samples as the preset moved.
  exact_time_offset(offset);
  sys_base = offset;
  four_rays(4, 1.0 / 4096.0, 4.0);
  sample_mode = 2;
  reg_write(COMB_CONTROL, 31'h7A);
  assign_fingers(4, 1, 1);
  reg_write(SEARCH_DWELL1, 31'd16);
  reg_write(SEARCH_DWELL2, 31'd32);
  reg_write(SEARCH_THRESHOLD, 31'd400);
  reg_write(SEARCH_CONTROL, 31'h7);
  reports_free = 1;
  first_pc = pc_log.size();

  // The combiner's symbol writes go on once frame 0 has begun, so they start
  // only at the next frame and leave the banks to the decodes.
  while (rx_edges + offset < 8 * SAMPLES_PER_SYMBOL) begin
    keep_decoding(4);
    cycles(200);
  end
  reg_write(COMB_CONTROL, 31'h7B);

  // Back-to-back decodes until the first decision is out, that of group 1,
  // since no finger is combined at the start of group 0.
  // The latest finger's offset places the deciding sample. A DLL step
  // takes effect 16 samples after a symbol end, so the offset read after
  // the previous symbol end and again just after the deciding sample must
  // agree; otherwise the sample is left open.
  while (rx_edges + offset < SAMPLES_PER_PCG + 2 * SAMPLES_PER_SYMBOL - 400) begin
    keep_decoding(4);
    cycles(200);
  end
  read_fingers(view);
  latest = max_offset(view, 4);
  while (rx_edges + offset < SAMPLES_PER_PCG + 2 * SAMPLES_PER_SYMBOL - 4 + latest + 2) begin
    keep_decoding(4);
    cycles(6);
  end
  read_fingers(view);
  if (latest != max_offset(view, 4))
    latest = -1;
  while (rx_edges + offset < SAMPLES_PER_PCG + 2 * SAMPLES_PER_SYMBOL + 1300) begin
    keep_decoding(4);
    cycles(200);
  end
  read_fingers(view);
  for (int f = 0; f < 4; f++)
    if (!view.locked[f])
      fail($sformatf("finger %0d not locked in the workload", f));
  check_fingers_on_rays(view, 4, "workload");

  // A disabled finger keeps its lock and energy until it is enabled again
  // (the rake chapter, enable and clock gating), whatever the bus writes to
  // the other fingers while its pipeline drains.
  reg_write(finger_reg(3, F_CONTROL), 31'h0);
  reg_write(finger_reg(2, F_CONTROL), 31'(1 | (1 << 1) | (1 << 2) | (traffic_walsh << 3)));
  wait_cmd_idle();
  cycles(40);
  read_fingers(view);
  if (!view.locked[3] || view.energy[3] == 0)
    fail($sformatf("disabled finger 3 reads lock %b and energy %0d", view.locked[3], view.energy[3]));

  // the decision of group 1, its bit and its latency at the port
  if (check_pc_decisions(first_pc, offset, "workload", 1) != 1)
    fail($sformatf("%0d power-control decisions in the workload, expected 1", pc_log.size() - first_pc));
  else if (latest < 0)
    note("the latest finger stepped at the decision, so its sample is not known");
  else begin
    latency = pc_latency(first_pc, offset, latest);
    note($sformatf("power-control decision on pc_strobe %0d core edges after the clk_rx edge of its sample", latency));
    if (latency < 11 || latency > 13)
      fail($sformatf("power-control latency %0d core edges from the sample's clk_rx edge, not 3 to 5 for the FIFO and 8",
                     latency));
  end

  // stop the searcher and let the decodes finish
  reg_write(SEARCH_CONTROL, 31'h1);
  wait_frames(0, "workload decodes", 400000);
  first_accept = mark_cycle.exists(5000) ? mark_cycle[5000] : 0;
  last_word = frame_log[frame_log.size() - 1].header_cycle + frame_log[frame_log.size() - 1].length;
  $display("FIGURE cycles_per_bit_total %0.3f", real'(last_word - first_accept) / real'(328 * decodes_issued));
  note($sformatf("%0d four-rate decodes, %0d search reports", decodes_issued, report_log.size()));
  check_reports_plausible(0, "workload");
  wait_results(400000, "end of the workload");
endtask

task automatic test_tracking();
  finger_view_t view;
  real mean;
  int preset;
  int first_pc;
  int decisions;
  int earliest;
  int net_retards;
  int symbols_after_wrap;
  bit [30:0] value;
  bit [15:0] fill[$];

  watchdog_ns = 40.0e6;
  sample_mode = 1;
  start_clocks_and_reset(0);

  // System time two symbols before the 80 ms wrap. Fingers then slew about
  // 1,000 samples plus their ray's delay to reach their rays.
  preset = TIME_MODULUS - 2 * SAMPLES_PER_SYMBOL;
  reg_write(REG_SYSTIME, 31'(preset));
  wait_cmd_idle();
  cycles(10);
  time_offset(mean);
  sys_base = int'($floor(mean + 0.5)) + 1;

  // bank 0 filled, so that the combiner's first frame shows as it is written
  for (int k = 0; k < 192; k++)
    fill.push_back(16'h5A5A);
  di_write(0, fill);
  reg_write(COMB_CONTROL, 31'h7F);
  reg_write(COMB_LC_LOAD, 31'h1);
  wait_cmd_idle();

  // four rays drifting by one 1/8 chip every four symbols
  four_rays(4, 1.0 / 2048.0, 3.0);
  sample_mode = 2;
  assign_fingers(4, 1, 1);
  wait_locked(4, 12, view);
  check_fingers_on_rays(view, 4, "at lock");
  first_pc = pc_log.size();

  // the frame strobe at the wrap
  read_reg_value(COMB_LC_LOAD, value);
  if (value[0])
    fail("LC_LOAD still armed after the frame boundary at the 80 ms wrap");

  // follow the drift; system time follows the earliest finger
  for (int s = 0; s < 4; s++) begin
    wait_ns(6 * 512.0 * period_rx);
    read_fingers(view);
    check_fingers_on_rays(view, 4, $sformatf("tracking check %0d", s));
    earliest = time_signed(view.offset[0]);
    for (int f = 1; f < 4; f++)
      if (time_signed(view.offset[f]) < earliest)
        earliest = time_signed(view.offset[f]);
    if (earliest < 64 - 8 - 3 || earliest > 64 + 8 + 3)
      fail($sformatf("earliest finger at offset %0d, time tracking keeps it within 64 +- 8", earliest));
  end

  // on to the decision of group 1
  while (int'((rx_edges + sys_base) % TIME_MODULUS) < SAMPLES_PER_PCG + 2 * SAMPLES_PER_SYMBOL + 1300)
    wait_ns(100 * period_rx);
  read_reg_value(COMB_TRACKING_COUNT, value);
  net_retards = int'(value[30:16]) - int'(value[15:0]);
  note($sformatf("time tracking: %0d advances, %0d retards for a drift of %0.1f", value[15:0], value[30:16],
                 ray_delay_now(0) - ray_delay[0]));
  if (real'(net_retards) < ray_delay_now(0) - 72.0 - 4.0 || real'(net_retards) > ray_delay_now(0) - 56.0 + 4.0)
    fail($sformatf("system time slewed back %0d samples for rays that drifted to %0.1f", net_retards,
                   ray_delay_now(0)));
  decisions = check_pc_decisions(first_pc, sys_base - net_retards, "tracking", 1);
  if (decisions != 1)
    fail($sformatf("%0d power-control decisions in group 1 after the wrap, expected 1", decisions));

  // soft symbols of the first frame, written from the wrap on
  read_reg_value(COMB_STATUS, value);
  if (!value[0])
    fail("combiner not writing frames after the frame boundary at the 80 ms wrap");
  symbols_after_wrap = int'((rx_edges + sys_base - net_retards) % TIME_MODULUS) / SAMPLES_PER_SYMBOL;
  check_frame_symbols(0, 0, symbols_after_wrap - 5, 8'h5A, 8, "first frame after the wrap");

  // A later target makes time tracking advance until the earliest finger
  // is within the hysteresis of it.
  reg_write(COMB_TRACKING, 31'h0805A);
  wait_ns(30 * 512.0 * period_rx);
  read_reg_value(COMB_TRACKING_COUNT, value);
  read_fingers(view);
  earliest = time_signed(view.offset[0]);
  for (int f = 1; f < 4; f++)
    if (time_signed(view.offset[f]) < earliest)
      earliest = time_signed(view.offset[f]);
  note($sformatf("time tracking to target 90: %0d advances, earliest finger at %0d", value[15:0], earliest));
  if (value[15:0] < 8 || earliest < 90 - 8 - 3 || earliest > 90 + 8 + 3)
    fail($sformatf("time tracking to target 90: %0d advances, earliest finger at %0d", value[15:0], earliest));

  // An earlier target makes time tracking retard once a symbol, and the
  // retard count passes 64. Every count since the lock is in the net slew
  // that the earliest finger's ray has moved to.
  reg_write(COMB_TRACKING, 31'h08014);
  wait_ns(90 * 512.0 * period_rx);
  read_reg_value(COMB_TRACKING_COUNT, value);
  read_fingers(view);
  earliest = time_signed(view.offset[0]);
  for (int f = 1; f < 4; f++)
    if (time_signed(view.offset[f]) < earliest)
      earliest = time_signed(view.offset[f]);
  net_retards = int'(value[30:16]) - int'(value[15:0]);
  note($sformatf("time tracking to target 20: %0d advances, %0d retards, earliest finger at %0d", value[15:0],
                 value[30:16], earliest));
  if (value[30:16] < 64 || earliest < 20 - 8 - 3 || earliest > 20 + 8 + 3)
    fail($sformatf("time tracking to target 20: %0d retards, earliest finger at %0d", value[30:16], earliest));
  if (real'(net_retards) < ray_delay_now(0) - real'(earliest) - 4.0 ||
      real'(net_retards) > ray_delay_now(0) - real'(earliest) + 4.0)
    fail($sformatf("%0d retards less %0d advances for the earliest ray at %0.1f and its finger at offset %0d",
                   value[30:16], value[15:0], ray_delay_now(0), earliest));
endtask

// ---------------------------------------------------------------------
// SYSTIME preset between a time-tracking decision and its advance step

// The preset lands two samples after the decision sample, at that sample's
// time plus 2, so the advance step goes from a time ending in 6 to the next
// chip. The long code must take that chip boundary, or it stays one chip
// behind system time and descrambles the later symbols wrongly.
localparam int PRESET_ADVANCE_LEAD = 300;
localparam int PRESET_ADVANCE_SYMBOLS = 12;

task automatic test_preset_advance();
  int offset;
  int offset_after;
  int preset;
  int decision_time;
  int window_symbol;
  int earliest;
  int mark;
  int position;
  int value;
  int checked;
  int bad;
  bit found;
  longint wrap_edge;
  longint decision_sample;
  longint preset_edge;
  longint read_edge;
  logic [41:0] lc_mask;
  logic [41:0] lc_state;
  bit [15:0] fill[$];
  bit [15:0] words[192];
  finger_view_t view;
  got_packet g;
  int id;

  watchdog_ns = 4.0e6;
  sample_mode = 1;
  start_clocks_and_reset(1);
  exact_time_offset(offset);
  rake_start(offset);

  // bank 0 filled, so that unwritten indices show
  for (int k = 0; k < 192; k++)
    fill.push_back(16'h5A5A);
  di_write(0, fill);
  wait_cmd_idle();

  // frame 0 and its long code start at the 80 ms wrap
  preset = TIME_MODULUS - PRESET_ADVANCE_LEAD;
  timed_write(REG_SYSTIME, 31'(preset));
  sys_base = longint'(preset) - (rake_writes[rake_writes.size() - 1].rx_edge + 1);
  wrap_edge = longint'(TIME_MODULUS) - sys_base;

  // two rays before the tracking target, so every decision is an advance
  lc_mask = 42'h2B5_1C3A_9E47;
  lc_state = 42'h1F0_6D2B_3C85;
  channel_start = rx_edges;
  ray_count = 0;
  add_ray(1.0, 24.0, 200.0);
  add_ray(0.6, 150.0, -350.0);
  noise_sigma = 2.0;
  for (int k = 0; k < 1536; k++)
    tx_code[k] = $urandom_range(1);
  for (int grp = 0; grp < 64; grp++)
    tx_pc_bit[grp] = $urandom_range(1);
  scramble_from_load(lc_state, lc_mask);
  tx_pc_enable = 1;
  sample_mode = 2;

  for (int f = 0; f < 2; f++) begin
    timed_write(finger_reg(f, F_FREQ), 31'(int'(ray_freq[f] / FREQ_UNIT_HZ) & 'hFFFF));
    timed_write(finger_reg(f, F_ASSIGN), 31'(int'(ray_delay_now(f) + 0.5)));
    timed_write(finger_reg(f, F_CONTROL), 31'(1 | (1 << 1) | (1 << 2) | (traffic_walsh << 3)));
  end
  timed_write(COMB_LC_MASK_LO, 31'(lc_mask[30:0]));
  timed_write(COMB_LC_MASK_HI, 31'(lc_mask[41:31]));
  timed_write(COMB_LC_STATE_LO, 31'(lc_state[30:0]));
  timed_write(COMB_LC_STATE_HI, 31'(lc_state[41:31]));
  timed_write(COMB_LC_LOAD, 31'h1);
  timed_write(COMB_SCALE, 31'h806);
  timed_write(COMB_CONTROL, 31'h7F);
  if (rx_edges + 20 > wrap_edge)
    fail("the setup ran past the 80 ms wrap");

  // fingers locked, then system time from the middle of a symbol
  wait_locked(2, 8, view);
  earliest = (view.offset[0] < view.offset[1]) ? view.offset[0] : view.offset[1];
  if (earliest > 64 - 8 - 4)
    fail($sformatf("earliest finger at offset %0d, too late for an advance", earliest));
  while ((rx_edges + sys_base) % SAMPLES_PER_SYMBOL < 100 || (rx_edges + sys_base) % SAMPLES_PER_SYMBOL > 300)
    @(posedge clk_rx);
  exact_time_offset(offset);

  // The next symbol boundary decides an advance. The preset is taken by the
  // second sample after the decision sample, three before the advance step.
  decision_time = ((int'(rx_edges) + offset + 1) / SAMPLES_PER_SYMBOL + 1) * SAMPLES_PER_SYMBOL;
  window_symbol = (decision_time % TIME_MODULUS) / SAMPLES_PER_SYMBOL;
  decision_sample = longint'(decision_time) - offset - 1;
  preset_edge = decision_sample + 2;
  preset = (decision_time + 4) % TIME_MODULUS;
  wait_cmd_idle();
  wait_edge(preset_edge - 3);
  cycles(2);
  send_word(cmd_header(OP_REG_WRITE, 1, REG_SYSTIME));
  wait_cmd_idle();
  while (rx_edges < preset_edge - 1) begin
    @(posedge clk_rx);
    cycles(1);
  end
  if (rx_edges != preset_edge - 1)
    fail($sformatf("SYSTIME header taken after rx edge %0d, the preset is due at %0d", rx_edges, preset_edge));
  @(posedge clk_rx);
  cycles(6);
  mark = 6900;
  send_word(data_word(31'(preset)), -1, mark);
  wait_cmd_idle();
  cycles(1);
  if (!mark_rx_edges.exists(mark) || mark_rx_edges[mark] != preset_edge || mark_phase[mark] < 45.0 ||
      mark_phase[mark] > 95.0) begin
    fail($sformatf("SYSTIME preset not taken 45 to 95 ns after rx edge %0d (taken %0.1f ns after rx edge %0d)",
                   preset_edge, mark_phase.exists(mark) ? mark_phase[mark] : -1.0,
                   mark_rx_edges.exists(mark) ? mark_rx_edges[mark] : -1));
    finish_run();
  end
  rake_writes.push_back('{rx_edge: preset_edge - 1, address: REG_SYSTIME, value: 31'(preset)});

  // after the step: the preset value, one sample per sample, and the advance
  wait_edge(preset_edge + 8);
  exact_time_offset(offset_after);
  if (offset_after != time_signed(preset - int'(preset_edge % TIME_MODULUS)))
    fail($sformatf("SYSTIME preset to %0d with an advance pending reads %0d samples from the rx edges, expected %0d",
                   preset, offset_after, time_signed(preset - int'(preset_edge % TIME_MODULUS))));

  // the model decided the advance at the symbol boundary before the preset
  rake_feed(preset_edge + 8);
  found = 0;
  foreach (rake.slew_q[k])
    if (rake.slew_q[k].advance && rake_first_edge + rake.slew_q[k].decided == decision_sample)
      found = 1;
  if (!found)
    fail($sformatf("no advance decided at the sample of time %0d before the preset", decision_time));
  note($sformatf("SYSTIME preset to %0d between the decision at %0d and its advance, in symbol %0d", preset,
                 decision_time, window_symbol));

  // Bank 0 is read in the middle of a symbol, after the symbols that follow
  // the preset have been read out of the deskew buffer.
  wait_edge(decision_sample + (PRESET_ADVANCE_SYMBOLS + 6) * SAMPLES_PER_SYMBOL + 256);
  for (int k = 0; k < 192; k++)
    di_known[k] = 0;
  read_edge = rx_edges;
  id = mem_read(OP_DI_READ, 0, 192);
  wait_reply(id, g);
  if (g == null)
    finish_run();
  for (int k = 0; k < 192; k++)
    words[k] = g.words[k][15:0];

  // every soft symbol written before the read, against the model
  rake_feed(read_edge - 2);
  checked = 0;
  bad = 0;
  foreach (rake.sym_q[k]) begin
    if (rake.sym_q[k].bank != 0 || rake.sym_q[k].symbol >= 384)
      continue;
    position = position_of(rake.sym_q[k].index);
    value = int'($signed(words[position / 2][8 * (position % 2) +: 8]));
    checked++;
    if (value != rake.sym_q[k].value) begin
      bad++;
      if (bad <= 5)
        fail($sformatf("soft symbol %0d reads %0d, the rake model wrote %0d", rake.sym_q[k].index, value,
                       rake.sym_q[k].value));
    end
  end
  note($sformatf("%0d soft symbols against the rake model, %0d differ", checked, bad));
  if (checked < window_symbol + PRESET_ADVANCE_SYMBOLS)
    fail($sformatf("the rake model wrote %0d symbols, expected %0d or more", checked,
                   window_symbol + PRESET_ADVANCE_SYMBOLS));

  // The symbols after the preset carry the code bits sent, descrambled with
  // the long code of system time.
  bad = 0;
  for (int i = window_symbol + 1; i <= window_symbol + PRESET_ADVANCE_SYMBOLS; i++) begin
    position = position_of(i);
    value = int'($signed(words[position / 2][8 * (position % 2) +: 8]));
    if (i % 24 == 0 || i % 24 == 1) begin
      if (value != 0) begin
        bad++;
        fail($sformatf("power-control symbol %0d after the preset holds %0d, not 0", i, value));
      end
    end else if ((value <= 4 && !tx_code[i]) || (value >= -4 && tx_code[i])) begin
      bad++;
      if (bad <= 4)
        fail($sformatf("soft symbol %0d after the preset holds %0d for code bit %b", i, value, tx_code[i]));
    end
  end
  if (bad > 0)
    fail($sformatf("%0d of %0d soft symbols after the preset do not carry the bits sent", bad,
                   PRESET_ADVANCE_SYMBOLS));

  // decisions and combiner registers, against the model
  rake_match_decisions();
  if (rake_pc_matched != pc_log.size() - rake_pc_first)
    fail($sformatf("%0d decisions at the port, the rake model made %0d", pc_log.size() - rake_pc_first,
                   rake_pc_matched + rake.pc_q.size()));
  id = reg_read(COMB_CONTROL, 'h6B - COMB_CONTROL);
  read_edge = rx_edges;
  wait_reply(id, g);
  rake_feed(read_edge + 4);
  if (g != null)
    for (int a = COMB_CONTROL; a < 'h6B; a++)
      if (g.words[a - COMB_CONTROL][30:0] != 31'(rake.read(a)))
        fail($sformatf("register %02h reads %08h, the rake model gives %08h", a, g.words[a - COMB_CONTROL],
                       rake.read(a)));
  rake_on = 0;
  wait_results(100000, "end of the preset with an advance pending");
endtask

// ---------------------------------------------------------------------

task automatic run_test(input string name);
  case (name)
    "packets": test_packets();
    "backpressure": test_backpressure();
    "resets": test_resets();
    "clock_switch": test_clock_switch();
    "rates": test_rates();
    "search": test_search();
    "workload": test_workload();
    "tracking": test_tracking();
    "idle": test_idle();
    "continuous": test_continuous();
    "preset_advance": test_preset_advance();
    default: begin
      fail($sformatf("no run named test=%s", name));
    end
  endcase
endtask
