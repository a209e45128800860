// Unit testbench of the rake against rake_model_pkg. A forward link with up
// to four rays (pilot, one traffic channel with long-code scrambling and
// power-control bits, short PN spreading, a carrier offset and noise) drives
// the rake and the time base. Every symbol write, frame strobe, decision,
// slew and system time is compared with the model, the decision latency
// from the FIFO read to pc_strobe (through a copy of pc_port's three stages)
// must be 8 cycles, and the decoded signs, decisions and finger states are
// checked against the transmitted signal.
module tb_rake;

  import rake_model_pkg::*;

  localparam real SAMPLE_RATE = 9.8304e6;
  localparam real TWO_PI = 6.283185307179586;
  localparam int  MAX_SYMBOLS = 4096;
  localparam int  MAX_GROUPS = MAX_SYMBOLS / 24;

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic        tb_valid;
  logic [19:0] tb_time;
  logic        tb_chip;
  logic        tb_symbol;
  logic        tb_pcg;
  logic        tb_frame;
  logic        tb_roll;
  logic        tb_wrap;
  logic        slew_adv;
  logic        slew_ret;
  logic        reg_wr_en;
  logic        reg_rd_en;
  logic [7:0]  reg_addr;
  logic [30:0] reg_wdata;
  logic [30:0] reg_rdata;
  logic        sym_valid;
  logic        sym_bank;
  logic [8:0]  sym_index;
  logic [7:0]  sym_soft;
  logic        frame_start;
  logic        frame_bank;
  logic [3:0]  frame_rates;
  logic        frame_cont;
  logic        pc_valid;
  logic        pc_decision;

  logic        pc_stage1;
  logic        pc_stage1_bit;
  logic        pc_stage2;
  logic        pc_stage2_bit;
  logic        pc_strobe;
  logic        pc_bit;

  timebase u_timebase (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .preset_en   (1'b0),
    .preset_time (20'd0),
    .slew_adv    (slew_adv),
    .slew_ret    (slew_ret),
    .tb_valid    (tb_valid),
    .tb_time     (tb_time),
    .tb_chip     (tb_chip),
    .tb_symbol   (tb_symbol),
    .tb_pcg      (tb_pcg),
    .tb_frame    (tb_frame),
    .tb_roll     (tb_roll),
    .tb_wrap     (tb_wrap)
  );

  rake dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .tb_valid    (tb_valid),
    .tb_time     (tb_time),
    .tb_chip     (tb_chip),
    .tb_symbol   (tb_symbol),
    .tb_pcg      (tb_pcg),
    .tb_frame    (tb_frame),
    .tb_roll     (tb_roll),
    .tb_wrap     (tb_wrap),
    .slew_adv    (slew_adv),
    .slew_ret    (slew_ret),
    .reg_wr_en   (reg_wr_en),
    .reg_rd_en   (reg_rd_en),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .sym_valid   (sym_valid),
    .sym_bank    (sym_bank),
    .sym_index   (sym_index),
    .sym_soft    (sym_soft),
    .frame_start (frame_start),
    .frame_bank  (frame_bank),
    .frame_rates (frame_rates),
    .frame_cont  (frame_cont),
    .pc_valid    (pc_valid),
    .pc_decision (pc_decision)
  );

  // pc_port: two transport stages and the output register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pc_stage1 <= 1'b0;
      pc_stage1_bit <= 1'b0;
      pc_stage2 <= 1'b0;
      pc_stage2_bit <= 1'b0;
      pc_strobe <= 1'b0;
      pc_bit <= 1'b0;
    end else begin
      pc_stage1 <= pc_valid;
      pc_stage1_bit <= pc_decision;
      pc_stage2 <= pc_stage1;
      pc_stage2_bit <= pc_stage1_bit;
      pc_strobe <= pc_stage2;
      if (pc_stage2) pc_bit <= pc_stage2_bit;
    end
  end

  initial clk = 1'b0;
  always #5 clk = ~clk;

  longint cycle;
  always @(posedge clk) cycle <= cycle + 1;

  // forward link
  class channel_model;
    int    rays;
    real   delay [4];
    real   drift [4];
    real   amplitude [4];
    real   phase [4];
    real   freq_hz;
    real   sigma;
    real   pilot_gain;
    real   traffic_gain;
    int    walsh;
    bit    code_bit [MAX_SYMBOLS];
    bit    lc_bit [MAX_SYMBOLS];
    bit    pc_bit [MAX_GROUPS];
    int    pc_pos [MAX_GROUPS];
    logic [41:0] lc_mask;
    logic [41:0] lc_start;

    function void prepare(int seed);
      logic [41:0] state;
      void'($urandom(seed));
      lc_mask = {$urandom(), $urandom()};
      lc_start = {$urandom(), $urandom()};
      if (lc_start == '0) lc_start = 42'd1;
      state = lc_start;
      for (int k = 0; k < MAX_SYMBOLS; k++) begin
        code_bit[k] = 1'($urandom());
        lc_bit[k] = lc_chip(state, lc_mask);
        for (int c = 0; c < 64; c++) state = lc_step(state);
      end
      for (int g = 0; g < MAX_GROUPS; g++) begin
        pc_bit[g] = 1'($urandom());
        pc_pos[g] = (g == 0) ? 0 : pc_position(lc_bit[24 * g - 4], lc_bit[24 * g - 3], lc_bit[24 * g - 2], lc_bit[24 * g - 1]);
      end
    endfunction

    function bit is_pc(int k);
      int s;
      s = k % 24;
      return s == pc_pos[k / 24] || s == pc_pos[k / 24] + 1;
    endfunction

    function int symbol_value(longint k);
      if (k < 0 || k >= MAX_SYMBOLS) return 1;
      if (is_pc(int'(k))) return pc_bit[k / 24] ? -1 : 1;
      return (code_bit[k] ^ lc_bit[k]) ? -1 : 1;
    endfunction

    function real gaussian();
      real u1;
      real u2;
      u1 = (real'($urandom_range(1000000, 1)) ) / 1000001.0;
      u2 = (real'($urandom_range(1000000, 0)) ) / 1000001.0;
      return $sqrt(-2.0 * $ln(u1)) * $cos(TWO_PI * u2);
    endfunction

    function void sample(longint n, output int xi, output int xq);
      real acc_i;
      real acc_q;
      real tau;
      longint chip;
      real re;
      real im;
      real angle;
      acc_i = sigma * gaussian();
      acc_q = sigma * gaussian();
      for (int r = 0; r < rays; r++) begin
        tau = real'(n) - (delay[r] + drift[r] * real'(n));
        chip = longint'($floor(tau / 8.0));
        tx_chip(pilot_gain, traffic_gain, symbol_value(chip >= 0 ? chip / 64 : -1), walsh, chip + 64'd98304 * 1024, re, im);
        angle = phase[r] + TWO_PI * freq_hz * real'(n) / SAMPLE_RATE;
        acc_i += amplitude[r] * (re * $cos(angle) - im * $sin(angle));
        acc_q += amplitude[r] * (re * $sin(angle) + im * $cos(angle));
      end
      xi = clamp(int'(acc_i), -128, 127);
      xq = clamp(int'(acc_q), -128, 127);
    endfunction
  endclass

  channel_model channel;
  rake_model    model;

  // results
  int  failures;
  int  scenario_failures;
  int  passed;
  int  failed;
  string scenario_name;

  // stimulus state
  longint sample_count;
  longint next_sample;
  int     spacing_mode;
  longint expected_time [$];
  int     sym_checked;
  int     sym_sign_total;
  int     sym_sign_good;
  int     pc_checked;
  int     pc_total;
  int     pc_good;
  int     frames_seen;
  int     slews_seen;
  int     sign_start;

  int only;
  bit stream_on;

  function void fail(string message);
    if (scenario_failures < 10) $display("ERROR %s: %s (cycle %0d)", scenario_name, message, cycle);
    scenario_failures++;
    failures++;
  endfunction

  // cycles to the next sample: fixed 12, fixed 2, or back to back in bursts
  function int spacing();
    case (spacing_mode)
      0: return 12;
      1: return 2;
      2: return ($urandom_range(3) == 0) ? 1 : int'($urandom_range(4, 1));
      default: return 1;
    endcase
  endfunction

  // A write in cycle t counts for samples read from the FIFO after t, so the
  // sample of this negedge goes to the model before the write.
  task automatic write_reg(int addr, int data);
    @(negedge clk);
    run_cycle(stream_on);
    reg_wr_en = 1'b1;
    reg_addr = 8'(addr);
    reg_wdata = 31'(data);
    model.write(addr, data);
    @(negedge clk);
    run_cycle(stream_on);
    reg_wr_en = 1'b0;
  endtask

  task automatic check_reg(int addr);
    int expected;
    @(negedge clk);
    run_cycle(1'b0);
    reg_rd_en = 1'b1;
    reg_addr = 8'(addr);
    expected = model.read(addr);
    @(negedge clk);
    run_cycle(1'b0);
    reg_rd_en = 1'b0;
    if (int'(reg_rdata) != expected) fail($sformatf("register 0x%02x reads 0x%08x, model 0x%08x", addr, reg_rdata, expected));
  endtask

  // one cycle at the negedge: check the outputs, then maybe issue a sample
  task automatic run_cycle(bit allow_sample);
    int xi;
    int xq;
    sym_entry_t   sym;
    frame_entry_t frame;
    pc_entry_t    pc;

    if (tb_valid) begin
      if (expected_time.size() == 0) fail("time base sample without a model sample");
      else if (int'(tb_time) != expected_time.pop_front()) fail($sformatf("tb_time %0d differs from the model", tb_time));
    end
    if (slew_adv || slew_ret) slews_seen++;

    if (sym_valid) begin
      if (model.sym_q.size() == 0) begin
        fail("symbol write without a model write");
      end else begin
        sym = model.sym_q.pop_front();
        sym_checked++;
        if (int'(sym_bank) != sym.bank || int'(sym_index) != sym.index || int'($signed(sym_soft)) != sym.value)
          fail($sformatf("symbol bank %0d index %0d soft %0d, model %0d %0d %0d", sym_bank, sym_index, $signed(sym_soft), sym.bank, sym.index, sym.value));
        check_sign(sym);
      end
    end

    if (frame_start) begin
      frames_seen++;
      if (model.frame_q.size() == 0) begin
        fail("frame strobe without a model strobe");
      end else begin
        frame = model.frame_q.pop_front();
        if (int'(frame_bank) != frame.bank || int'(frame_rates) != frame.rates || int'(frame_cont) != frame.cont)
          fail("frame strobe fields differ from the model");
      end
    end

    if (pc_strobe) begin
      if (model.pc_q.size() == 0) begin
        fail("pc_strobe without a model decision");
      end else begin
        pc = model.pc_q.pop_front();
        pc_checked++;
        if (int'(pc_bit) != pc.decision) fail($sformatf("pc_bit %0d, model %0d", pc_bit, pc.decision));
        if (!pc.by_leave && cycle != pc.cycle + 8) fail($sformatf("pc_strobe %0d cycles after the FIFO read", cycle - pc.cycle));
        check_pc(pc);
      end
    end

    smp_valid = 1'b0;
    if (allow_sample && cycle >= next_sample) begin
      channel.sample(sample_count, xi, xq);
      smp_valid = 1'b1;
      smp_i = 8'(xi);
      smp_q = 8'(xq);
      model.sample(xi, xq, cycle);
      expected_time.push_back(model.system_time());
      sample_count++;
      next_sample = cycle + spacing();
    end
  endtask

  // transmitted sign of a written symbol
  function void check_sign(sym_entry_t sym);
    int k;
    int expected;
    k = sym.symbol;
    if (sym.value == 0 || k < sign_start) return;
    if (channel.is_pc(k)) return;
    expected = channel.code_bit[k] ? -1 : 1;
    sym_sign_total++;
    if ((sym.value > 0 ? 1 : -1) == expected) sym_sign_good++;
  endfunction

  function void check_pc(pc_entry_t pc);
    if (pc.group < 2) return;
    pc_total++;
    if (pc.decision == int'(channel.pc_bit[pc.group])) pc_good++;
  endfunction

  task automatic run_samples(longint count);
    longint stop;
    stop = sample_count + count;
    while (sample_count < stop) begin
      @(negedge clk);
      run_cycle(1'b1);
    end
  endtask

  task automatic drain();
    repeat (40) begin
      @(negedge clk);
      run_cycle(1'b0);
    end
  endtask

  task automatic start_scenario(string name, int seed, int mode);
    scenario_name = name;
    scenario_failures = 0;
    stream_on = 1'b0;
    spacing_mode = mode;
    sample_count = 0;
    sym_checked = 0;
    sym_sign_total = 0;
    sym_sign_good = 0;
    pc_checked = 0;
    pc_total = 0;
    pc_good = 0;
    frames_seen = 0;
    slews_seen = 0;
    sign_start = 60;
    expected_time.delete();
    channel = new();
    channel.prepare(seed);
    model = new();
    @(negedge clk);
    rst_n = 1'b0;
    smp_valid = 1'b0;
    reg_wr_en = 1'b0;
    reg_rd_en = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    next_sample = cycle;
  endtask

  task automatic configure_long_code();
    write_reg('h62, int'(channel.lc_mask[30:0]));
    write_reg('h63, int'(channel.lc_mask[41:31]));
    write_reg('h64, int'(channel.lc_start[30:0]));
    write_reg('h65, int'(channel.lc_start[41:31]));
    write_reg('h66, 1);
  endtask

  task automatic start_finger(int f, int target, int freq);
    write_reg('h20 + 16 * f + 4, freq);
    write_reg('h20 + 16 * f + 1, target);
    write_reg('h20 + 16 * f, 1 | 2 | 4 | (channel.walsh << 3));
  endtask

  task automatic finish_scenario(int min_symbols, int min_decisions, real min_sign);
    stream_on = 1'b0;
    drain();
    if (model.sym_q.size() != 0) fail($sformatf("%0d model symbol writes never seen", model.sym_q.size()));
    if (model.pc_q.size() != 0) fail($sformatf("%0d model decisions never seen", model.pc_q.size()));
    if (model.frame_q.size() != 0) fail("model frame strobes never seen");
    if (slews_seen != model.slew_q.size()) fail($sformatf("%0d slews, model %0d", slews_seen, model.slew_q.size()));
    for (int f = 0; f < 4; f++) begin
      for (int r = 0; r < 8; r++) check_reg('h20 + 16 * f + r);
    end
    for (int r = 0; r < 11; r++) check_reg('h60 + r);
    if (sym_checked < min_symbols) fail($sformatf("only %0d symbols written", sym_checked));
    if (pc_checked < min_decisions) fail($sformatf("only %0d decisions", pc_checked));
    if (sym_sign_total == 0 || real'(sym_sign_good) < min_sign * real'(sym_sign_total))
      fail($sformatf("soft signs right for %0d of %0d symbols", sym_sign_good, sym_sign_total));
    if (pc_total == 0 || real'(pc_good) < 0.95 * real'(pc_total))
      fail($sformatf("decisions right for %0d of %0d groups", pc_good, pc_total));
    $display("%s: %0d samples, %0d symbols, %0d frames, %0d decisions, %0d slews, signs %0d/%0d, decisions %0d/%0d, %s",
             scenario_name, sample_count, sym_checked, frames_seen, pc_checked, slews_seen,
             sym_sign_good, sym_sign_total, pc_good, pc_total, scenario_failures == 0 ? "PASS" : "FAIL");
    if (scenario_failures == 0) passed++;
    else failed++;
  endtask

  // A finger on a ray must be locked, sit on the ray's current delay (moved
  // by the net slews of system time) and, for the strongest ray, have found
  // the carrier offset.
  function real magnitude(real value);
    return (value < 0.0) ? -value : value;
  endfunction

  task automatic check_finger(int f, int ray, bit check_freq);
    real delay;
    real expected;
    real freq_hz;
    delay = channel.delay[ray] + channel.drift[ray] * real'(sample_count);
    expected = delay + real'(model.advances) - real'(model.retards);
    if (!model.locked(f)) fail($sformatf("finger %0d not locked", f));
    if (magnitude(real'(signed_offset(model.offset(f))) - expected) > 4.0)
      fail($sformatf("finger %0d at offset %0d, ray at %0.1f (energy %0d, %0d advances, %0d retards)", f, model.offset(f), expected,
                     model.fingers[f].energy, model.advances, model.retards));
    freq_hz = real'(model.frequency(f)) * SAMPLE_RATE / 1048576.0;
    if (check_freq && magnitude(freq_hz - channel.freq_hz) > 150.0)
      fail($sformatf("finger %0d frequency %0.0f Hz, carrier offset %0.0f Hz", f, freq_hz, channel.freq_hz));
  endtask

  task automatic check_time_tracking(int earliest);
    int offset;
    offset = signed_offset(model.offset(earliest));
    if (offset < 64 - 8 - 3 || offset > 64 + 8 + 3) fail($sformatf("earliest finger at offset %0d, target 64", offset));
  endtask

  initial begin
    only = 0;
    void'($value$plusargs("scenario=%d", only));
    failures = 0;
    passed = 0;
    failed = 0;
    cycle = 0;
    rst_n = 1'b0;
    stream_on = 1'b0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    reg_wr_en = 1'b0;
    reg_rd_en = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;

    // two rays, 12 cycles per sample, time tracking off
    if (only == 0 || only == 1) begin
      start_scenario("two rays at 12 cycles per sample", 11, 0);
      channel.rays = 2;
      channel.delay = '{30.0, 300.0, 0.0, 0.0};
      channel.drift = '{0.0, 0.0, 0.0, 0.0};
      channel.amplitude = '{1.0, 0.6, 0.0, 0.0};
      channel.phase = '{0.3, 2.0, 0.0, 0.0};
      channel.freq_hz = 400.0;
      channel.sigma = 10.0;
      channel.pilot_gain = 12.0;
      channel.traffic_gain = 8.0;
      channel.walsh = 21;
      configure_long_code();
      write_reg('h60, 'h78 | 3);
      start_finger(0, 33, 0);
      start_finger(1, 297, 0);
      stream_on = 1'b1;
      run_samples(400000);
      check_finger(0, 0, 1'b1);
      check_finger(1, 1, 1'b0);
      finish_scenario(700, 25, 0.99);
    end

    // four rays, 1 to 4 cycles per sample with back-to-back samples, time tracking on
    if (only == 0 || only == 2) begin
      start_scenario("four rays at 1 to 4 cycles per sample", 23, 2);
      channel.rays = 4;
      channel.delay = '{20.0, 85.0, 400.0, 1100.0};
      channel.drift = '{0.0, 0.0, 0.0, 0.0};
      channel.amplitude = '{0.7, 1.0, 0.5, 0.4};
      channel.phase = '{1.0, 4.0, 2.5, 0.2};
      channel.freq_hz = -1500.0;
      channel.sigma = 8.0;
      channel.pilot_gain = 12.0;
      channel.traffic_gain = 8.0;
      channel.walsh = 5;
      configure_long_code();
      write_reg('h60, 'h78 | 7);
      start_finger(0, 18, -120);
      start_finger(1, 87, -120);
      start_finger(2, 403, -120);
      start_finger(3, 1098, -120);
      stream_on = 1'b1;
      run_samples(400000);
      check_finger(0, 0, 1'b0);
      check_finger(1, 1, 1'b1);
      check_finger(2, 2, 1'b0);
      check_finger(3, 3, 1'b0);
      check_time_tracking(0);
      finish_scenario(700, 25, 0.99);
    end

    // accelerated drift (0.67 ms/s) with time tracking, 2 cycles per sample
    if (only == 0 || only == 3) begin
      start_scenario("drift with time tracking at 2 cycles per sample", 37, 1);
      channel.rays = 2;
      channel.delay = '{40.0, 260.0, 0.0, 0.0};
      channel.drift = '{1.0 / 1500.0, 1.0 / 1500.0, 0.0, 0.0};
      channel.amplitude = '{1.0, 0.7, 0.0, 0.0};
      channel.phase = '{0.0, 1.0, 0.0, 0.0};
      channel.freq_hz = 200.0;
      channel.sigma = 8.0;
      channel.pilot_gain = 12.0;
      channel.traffic_gain = 8.0;
      channel.walsh = 33;
      configure_long_code();
      write_reg('h60, 'h78 | 7);
      start_finger(0, 40, 0);
      start_finger(1, 260, 0);
      stream_on = 1'b1;
      run_samples(560000);
      check_finger(0, 0, 1'b1);
      check_finger(1, 1, 1'b0);
      check_time_tracking(0);
      if (model.retards < 300) fail($sformatf("only %0d retards for a drift of %0.0f samples", model.retards, real'(sample_count) / 1500.0));
      finish_scenario(1000, 35, 0.99);
    end

    // back-to-back samples; a finger is moved, one disabled and enabled,
    // and a frequency is overwritten while the stream runs
    if (only == 0 || only == 4) begin
      start_scenario("back-to-back samples with reassignment", 41, 3);
      channel.rays = 3;
      channel.delay = '{100.0, 180.0, 700.0, 0.0};
      channel.drift = '{0.0, 0.0, 0.0, 0.0};
      channel.amplitude = '{1.0, 0.6, 0.5, 0.0};
      channel.phase = '{0.5, 1.5, 3.0, 0.0};
      channel.freq_hz = 700.0;
      channel.sigma = 9.0;
      channel.pilot_gain = 12.0;
      channel.traffic_gain = 8.0;
      channel.walsh = 60;
      configure_long_code();
      write_reg('h60, 'h78 | 7);
      start_finger(0, 98, 0);
      start_finger(1, 182, 0);
      start_finger(2, 1500, 0);
      stream_on = 1'b1;
      run_samples(120000);
      write_reg('h20 + 32 + 1, 703 + model.advances - model.retards);
      run_samples(40000 + 1234);
      write_reg('h20 + 16, 0);
      run_samples(30000 + 77);
      write_reg('h20 + 16 + 4, 60);
      write_reg('h20 + 16, 1 | 2 | 4 | (channel.walsh << 3));
      run_samples(210000);
      check_finger(0, 0, 1'b1);
      check_finger(1, 1, 1'b0);
      check_finger(2, 2, 1'b0);
      check_time_tracking(0);
      finish_scenario(700, 25, 0.98);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) $display("PASS");
    else $display("FAIL");
    $finish;
  end

endmodule
