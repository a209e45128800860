// Unit testbench of the searcher against searcher_model_pkg. A synthetic
// pilot (short PN I and Q, a known half-chip offset and frequency, noise)
// runs through single, continuous and aborted sweeps; SE words, reports,
// busy and the report timing are compared with the model cycle by cycle,
// and SE is read through the se_* port during and after each sweep.
module tb_searcher;

  import demod_pkg::*;
  import searcher_model_pkg::*;

  parameter int NUM_CORRELATORS = 24;
  parameter int SEED = 1;

  localparam int MAX_SAMPLES_PER_SWEEP = 60000;

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic [7:0]  smp_i;
  logic [7:0]  smp_q;
  logic        tb_valid;
  logic [19:0] tb_time;
  logic        tb_chip;
  logic        reg_wr_en;
  logic        reg_rd_en;
  logic [7:0]  reg_addr;
  logic [30:0] reg_wdata;
  logic [30:0] reg_rdata;
  logic        se_req;
  logic [8:0]  se_addr;
  logic        se_gnt;
  logic        se_rvalid;
  logic [31:0] se_rdata;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [31:0] rpt_data;
  logic        rpt_last;
  logic        busy;

  searcher #(
    .NUM_CORRELATORS (NUM_CORRELATORS)
  ) dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_en   (1'b0),
    .scan_mode (1'b0),
    .smp_valid (smp_valid),
    .smp_i     (smp_i),
    .smp_q     (smp_q),
    .tb_valid  (tb_valid),
    .tb_time   (tb_time),
    .tb_chip   (tb_chip),
    .reg_wr_en (reg_wr_en),
    .reg_rd_en (reg_rd_en),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .se_req    (se_req),
    .se_addr   (se_addr),
    .se_gnt    (se_gnt),
    .se_rvalid (se_rvalid),
    .se_rdata  (se_rdata),
    .rpt_valid (rpt_valid),
    .rpt_ready (rpt_ready),
    .rpt_data  (rpt_data),
    .rpt_last  (rpt_last),
    .busy      (busy)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  searcher_model model;
  int          errors;
  int          cycle;

  // sample source
  bit          samples_on;
  int          gap_min;
  int          gap_max;
  int          gap_left;
  int          slew_percent_x100;
  int          time_jump;
  int          system_time;
  bit          pending_tb;
  int          pending_time;
  logic [7:0]  pending_i;
  logic [7:0]  pending_q;
  logic [7:0]  pending_i_at_tb;
  logic [7:0]  pending_q_at_tb;
  int          samples_sent;
  int          pilot_offset;
  int          pilot_window;
  int          pilot_frequency;
  real         pilot_amplitude;
  real         noise_sigma;

  // register operations
  typedef struct {
    bit          write;
    int          address;
    logic [30:0] data;
  } reg_op_t;

  reg_op_t     reg_ops[$];
  logic [30:0] read_results[$];
  bit          read_capture;
  bit          aborting;
  int          abort_cycle;
  int          last_write_cycle;
  int          dwell_end_cycle;

  // energy memory reads
  logic [31:0] shadow[512];
  int          se_random_percent;
  bit          se_taken;
  int          se_sweep_next;
  bit          se_sweep_on;
  logic [31:0] se_expected[$];
  int          se_due[$];
  int          se_reads_checked;

  // reports
  int          ready_percent;
  logic [31:0] report_words[$];
  int          reports_checked;
  logic [31:0] last_report[6];
  int          model_report_cycle;
  int          model_reports;
  bit          previous_rpt_valid;
  bit          previous_drain_busy;
  bit          model_dwelling;
  int          readout_cycle;

  // sweep durations, per report number
  int          duration_offset;
  int          duration_correlators;
  bit          burst_only;
  int          burst_base[2];
  int          dut_samples;
  int          dut_start_sample;
  int          dut_previous_start_sample;
  int          dut_first_dwell_cycle;
  int          dut_end_cycle;
  int          dut_sweep_samples;
  int          dut_half_chips;
  int          dut_second_dwells;
  int          sweep_samples[int];
  int          sweep_half_chips_seen[int];
  int          sweep_cycles[int];
  int          sweep_second_dwells[int];
  int          model_sweep_samples[int];
  int          model_half_chips[int];
  int          model_second_dwells[int];

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // Irwin-Hall approximation of a unit normal
  function automatic real gaussian();
    real total;
    total = 0.0;
    for (int k = 0; k < 12; k++) total += real'($urandom % 65536) / 65536.0;
    return total - 6.0;
  endfunction

  function automatic logic [7:0] quantize(real value);
    int rounded;
    rounded = $rtoi(value + ((value < 0.0) ? -0.5 : 0.5));
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return 8'(rounded);
  endfunction

  // pilot at chip index floor((t - 8W - 4o) / 8), rotated by the bin frequency
  task automatic make_sample(input int time_value, output logic [7:0] sample_i, output logic [7:0] sample_q);
    int  chip;
    real chip_i;
    real chip_q;
    real angle;
    real value_i;
    real value_q;
    chip = (time_value - 8 * pilot_window - 4 * pilot_offset) >>> 3;
    chip_i = pn_chip_i(chip) ? -pilot_amplitude : pilot_amplitude;
    chip_q = pn_chip_q(chip) ? -pilot_amplitude : pilot_amplitude;
    angle = 2.0 * 3.14159265358979 * real'(pilot_frequency) * real'(time_value) / 262144.0;
    value_i = chip_i * $cos(angle) - chip_q * $sin(angle) + noise_sigma * gaussian();
    value_q = chip_i * $sin(angle) + chip_q * $cos(angle) + noise_sigma * gaussian();
    sample_i = quantize(value_i);
    sample_q = quantize(value_q);
  endtask

  // one cycle, evaluated at the falling edge
  always @(negedge clk) begin
    if (!rst_n) begin
      smp_valid = 1'b0;
      tb_valid = 1'b0;
      reg_wr_en = 1'b0;
      reg_rd_en = 1'b0;
      se_req = 1'b0;
      rpt_ready = 1'b0;
    end else begin
      step();
    end
  end

  task automatic step();
    logic [7:0] sample_i;
    logic [7:0] sample_q;
    logic [31:0] model_words[6];
    int time_step;
    cycle++;

    // outputs of this cycle against the model state before it
    if (!aborting && busy !== model.busy()) begin
      fail($sformatf("busy %0b, model %0b", busy, model.busy()));
    end
    if (aborting && !busy) begin
      aborting = 0;
      if (cycle - abort_cycle != 2 * NUM_CORRELATORS + 21) begin
        fail($sformatf("busy fell %0d cycles after the abort", cycle - abort_cycle));
      end
    end
    if (rpt_valid && !previous_rpt_valid && cycle != model_report_cycle + 2) begin
      fail($sformatf("report offered at cycle %0d, model sweep ended at %0d", cycle, model_report_cycle));
    end
    previous_rpt_valid = rpt_valid;

    // time base stage of the sample popped last cycle
    tb_valid = pending_tb;
    tb_time = 20'(pending_time);
    tb_chip = pending_tb && (pending_time[2:0] == 3'd0);

    // sample pop
    smp_valid = 1'b0;
    pending_tb = 0;
    if (samples_on) begin
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        time_step = 1;
        if (int'($urandom % 10000) < slew_percent_x100) time_step = ($urandom % 2) * 2;
        system_time = (system_time + time_step + time_jump) % TIME_MODULUS;
        time_jump = 0;
        make_sample(system_time, sample_i, sample_q);
        if (burst_only && !in_burst()) begin
          sample_i = '0;
          sample_q = '0;
        end
        smp_valid = 1'b1;
        smp_i = sample_i;
        smp_q = sample_q;
        pending_tb = 1;
        pending_time = system_time;
        pending_i = sample_i;
        pending_q = sample_q;
        samples_sent++;
        gap_left = gap_min + int'($urandom % (gap_max - gap_min + 1));
      end
    end

    // register bus
    if (read_capture) begin
      read_results.push_back(reg_rdata);
      read_capture = 0;
    end
    reg_wr_en = 1'b0;
    reg_rd_en = 1'b0;
    if (reg_ops.size() != 0) begin
      reg_op_t op;
      op = reg_ops.pop_front();
      reg_addr = 8'(op.address);
      reg_wdata = op.data;
      if (op.write) reg_wr_en = 1'b1;
      else begin
        reg_rd_en = 1'b1;
        read_capture = 1;
      end
    end else begin
      reg_addr = 8'($urandom);
      reg_wdata = 31'($urandom);
    end

    // energy memory read requests, held until granted
    if (se_taken) begin
      se_req = 1'b0;
      se_taken = 0;
    end
    if (!se_req) begin
      if (se_sweep_on && se_sweep_next < 512) begin
        se_req = 1'b1;
        se_addr = 9'(se_sweep_next);
        se_sweep_next++;
      end else if (int'($urandom % 100) < se_random_percent) begin
        se_req = 1'b1;
        se_addr = 9'($urandom);
      end
    end

    rpt_ready = int'($urandom % 100) < ready_percent;

    // read returns, two cycles after the grant
    if (se_due.size() != 0 && se_due[0] == cycle) begin
      logic [31:0] expected;
      void'(se_due.pop_front());
      expected = se_expected.pop_front();
      // a word never written since power-up is unknown and not compared
      if (se_rvalid !== 1'b1) fail("se_rvalid missing");
      else if (!$isunknown(expected) && se_rdata !== expected) fail($sformatf("SE read %h, expected %h", se_rdata, expected));
      se_reads_checked++;
    end else if (se_rvalid === 1'b1) begin
      fail("se_rvalid without a read");
    end

    // grants and writes in this cycle
    if (se_req && se_gnt) begin
      se_expected.push_back(shadow[se_addr]);
      se_due.push_back(cycle + 2);
      se_taken = 1;
    end else if (se_req && se_gnt === 1'b0 && dut.write_valid !== 1'b1) begin
      fail("se_gnt low without a searcher write");
    end
    if (dut.write_valid === 1'b1) begin
      if (dut.write_data !== model.se_word(int'(dut.write_address))) begin
        fail($sformatf("SE write offset %0d data %h, model %h", dut.write_address, dut.write_data,
                       model.se_word(int'(dut.write_address))));
      end
      shadow[dut.write_address] = dut.write_data;
    end

    // readout latency from the dwell's last half-chip sample
    if (previous_drain_busy && !dut.drain_busy && readout_cycle >= 0) begin
      // one cycle less when the last correlator's word is not written
      if (cycle - readout_cycle != 2 * NUM_CORRELATORS + 12 && cycle - readout_cycle != 2 * NUM_CORRELATORS + 11) begin
        fail($sformatf("readout ended %0d cycles after its dwell", cycle - readout_cycle));
      end
      readout_cycle = -1;
    end
    previous_drain_busy = dut.drain_busy;

    // model, in the order the searcher sees these events
    if (tb_valid) begin
      model_reports = model.reports.size();
      model_dwelling = (model.state == searcher_model::DWELL);
      model.sample(pending_i_at_tb, pending_q_at_tb, tb_time);
      if (model.reports.size() != model_reports) model_report_cycle = cycle;
      if (model_dwelling && model.state == searcher_model::GAP) begin
        readout_cycle = cycle;
        dwell_end_cycle = cycle;
      end
    end
    pending_i_at_tb = pending_i;
    pending_q_at_tb = pending_q;
    if (reg_wr_en) begin
      last_write_cycle = cycle;
      // an aborted readout is cut short by the flush
      if (reg_addr == 8'(REG_SEARCH_CONTROL) && !reg_wdata[0] && busy) begin
        aborting = 1;
        abort_cycle = cycle;
        readout_cycle = -1;
      end
      model.write_reg(int'(reg_addr), reg_wdata);
    end
    if (rpt_valid && rpt_ready) begin
      report_words.push_back(rpt_data);
      if (rpt_last !== (report_words.size() == 6)) fail("rpt_last on the wrong word");
      if (rpt_last) begin
        if (!model.pop_report(model_words)) begin
          fail("report without a model report");
        end else begin
          for (int k = 0; k < 6; k++) begin
            if (report_words[k] !== model_words[k]) begin
              fail($sformatf("report word %0d %h, model %h", k, report_words[k], model_words[k]));
            end
            last_report[k] = report_words[k];
          end
        end
        report_words.delete();
        reports_checked++;
        sweep_samples[reports_checked] = dut_sweep_samples;
        sweep_half_chips_seen[reports_checked] = dut_half_chips;
        sweep_cycles[reports_checked] = dut_end_cycle - dut_first_dwell_cycle;
        sweep_second_dwells[reports_checked] = dut_second_dwells;
        model_sweep_samples[reports_checked] = model.sweep_samples;
        model_half_chips[reports_checked] = model.sweep_half_chip_count;
        model_second_dwells[reports_checked] = model.second_dwells;
        $display("report %0d: sweep of %0d samples, %0d half chips from the first dwell, %0d second dwells",
                 reports_checked, model.sweep_samples, model.sweep_half_chip_count, model.second_dwells);
        model.report_taken();
      end
    end
  endtask

  // A sweep as the control logic sees it: its samples from the start sample,
  // its half-chip samples from the first dwell's first one, and the cycles
  // from there to the sample that ends it.
  always @(posedge clk) begin
    if (rst_n) begin
      if (tb_valid) dut_samples++;
      if (dut.u_control.start_sample) begin
        dut_previous_start_sample = dut_start_sample;
        dut_start_sample = dut_samples;
        dut_sweep_samples = 1;
        dut_half_chips = 0;
        dut_second_dwells = 0;
        dut_first_dwell_cycle = -1;
        dut_end_cycle = -1;
      end else if (dut.u_control.active_sample) begin
        dut_sweep_samples++;
        if (dut.u_control.rotate_first) begin
          if (dut_first_dwell_cycle < 0) dut_first_dwell_cycle = cycle;
          if (dut.u_control.drain_second) dut_second_dwells++;
        end
        if (dut_first_dwell_cycle >= 0 && dut.u_control.half_chip) dut_half_chips++;
      end
      if (dut.u_control.sweep_end) dut_end_cycle = cycle - 1;
    end
  end

  // The pilot is on only in the first dwells of the passes at burst_base,
  // so that with a threshold of 0 exactly those passes run a second dwell.
  // The model lags the popped sample by at most two samples, far less than
  // a gap, so the pilot never reaches another pass's dwell.
  function automatic bit in_burst();
    return model.state == searcher_model::DWELL && model.dwell_number == 1
           && (model.base == burst_base[0] || model.base == burst_base[1]);
  endfunction

  // sequence helpers, all acting at the rising edge
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic write_register(int address, logic [30:0] data);
    reg_op_t op;
    op.write = 1;
    op.address = address;
    op.data = data;
    reg_ops.push_back(op);
    while (reg_ops.size() != 0) @(posedge clk);
    @(posedge clk);
  endtask

  // write in bench cycle `target`, which must lie ahead
  task automatic write_at(int target, int address, logic [30:0] data);
    reg_op_t op;
    op.write = 1;
    op.address = address;
    op.data = data;
    while (cycle < target - 1) @(posedge clk);
    reg_ops.push_back(op);
    while (reg_ops.size() != 0) @(posedge clk);
    if (last_write_cycle != target) begin
      fail($sformatf("register %h written in cycle %0d, due in %0d", address, last_write_cycle, target));
    end
  endtask

  task automatic read_register(int address, output logic [30:0] data);
    reg_op_t op;
    op.write = 0;
    op.address = address;
    op.data = '0;
    read_results.delete();
    reg_ops.push_back(op);
    while (read_results.size() == 0) @(posedge clk);
    data = read_results.pop_front();
  endtask

  task automatic check_register(int address);
    logic [30:0] value;
    read_register(address, value);
    if (value !== model.read_reg(address)) begin
      fail($sformatf("register %h reads %h, model %h", address, value, model.read_reg(address)));
    end
  endtask

  task automatic wait_report(int count);
    int limit;
    limit = samples_sent + MAX_SAMPLES_PER_SWEEP;
    while (reports_checked < count && samples_sent < limit) @(posedge clk);
    if (reports_checked < count) fail("no report");
  endtask

  task automatic wait_idle();
    int limit;
    limit = cycle + 2000;
    while (busy && cycle < limit) @(posedge clk);
    if (busy) fail("busy does not fall");
  endtask

  // all 512 words through the se_* port, against the model
  task automatic read_all_energies();
    se_sweep_next = 0;
    se_sweep_on = 1;
    while (se_sweep_next < 512 || se_req || se_due.size() != 0) @(posedge clk);
    se_sweep_on = 0;
    for (int o = 0; o < 512; o++) begin
      if ((shadow[o] !== model.se_word(o)) && !($isunknown(shadow[o]) && model.se_word(o) == '0)) begin
        fail($sformatf("SE offset %0d holds %h, model %h", o, shadow[o], model.se_word(o)));
      end
    end
  endtask

  task automatic check_peak(int offset, int bin);
    int top_offset;
    int top_bin;
    top_offset = int'(last_report[2][25:17]);
    top_bin = int'(last_report[2][16]);
    if (top_offset != offset || top_bin != bin) begin
      fail($sformatf("peak at offset %0d bin %0d, pilot at %0d bin %0d", top_offset, top_bin, offset, bin));
    end else begin
      $display("peak at offset %0d bin %0d energy %0d", top_offset, top_bin, last_report[2][15:0]);
    end
  endtask

  // IS-95 short PN from its own recurrences: one period of the m-sequence from
  // any seed, a zero inserted after its run of 14 zeros, and the sequence
  // started after the resulting run of 15
  task automatic check_pn_source(bit quadrature);
    bit chips[32767 + 15];
    int run;
    int run_end;
    for (int n = 0; n < 15; n++) chips[n] = (n == 0);
    for (int n = 15; n < 32767 + 15; n++) begin
      if (!quadrature) begin
        chips[n] = chips[n-15] ^ chips[n-10] ^ chips[n-8] ^ chips[n-7] ^ chips[n-6] ^ chips[n-2];
      end else begin
        chips[n] = chips[n-15] ^ chips[n-12] ^ chips[n-11] ^ chips[n-10] ^ chips[n-9]
                    ^ chips[n-5] ^ chips[n-4] ^ chips[n-3];
      end
    end
    run = 0;
    run_end = -1;
    for (int n = 15; n < 32767 + 15; n++) begin
      run = chips[n] ? 0 : run + 1;
      if (run == 14) run_end = n;
    end
    for (int k = 0; k < 32768; k++) begin
      bit expected;
      expected = (k == 32767) ? 1'b0 : chips[15 + (run_end - 15 + 1 + k) % 32767];
      if ((quadrature ? pn_chip_q(k) : pn_chip_i(k)) != expected) begin
        fail($sformatf("short PN %s chip %0d differs from IS-95", quadrature ? "Q" : "I", k));
        break;
      end
    end
  endtask

  // window that puts the reference about `lead` half chips behind at the start
  function automatic int window_for(int lead);
    int half_chip;
    half_chip = (system_time >>> 2) + 4;
    return ((half_chip - model.reference_position() - (512 - NUM_CORRELATORS) - lead) >>> 1) & 32'h7FFF;
  endfunction

  task automatic configure(int window, int dwell1, int dwell2, int threshold, int frequency0, int frequency1);
    write_register(REG_SEARCH_WINDOW, 31'(window));
    write_register(REG_SEARCH_DWELL1, 31'(dwell1));
    write_register(REG_SEARCH_DWELL2, 31'(dwell2));
    write_register(REG_SEARCH_THRESHOLD, 31'(threshold));
    write_register(REG_SEARCH_FREQ0, 31'(frequency0 & 'hFFFF));
    write_register(REG_SEARCH_FREQ1, 31'(frequency1 & 'hFFFF));
  endtask

  // A sample every SAMPLE_CYCLES cycles, as clk_rx gives them to the core
  // at 117.9648 MHz, so that a report is taken before the next sample.
  localparam int SAMPLE_CYCLES = 12;

  // Sweep of report `number` against the model's sweep_half_chips(), with
  // time steps of 1 and a sample every SAMPLE_CYCLES cycles.
  // +duration_offset and +duration_correlators move the expected figure,
  // to see the check fail.
  task automatic check_duration(string name, int number, int dwell1, int dwell2, int second_dwells);
    int figure;
    int cycles;
    figure = sweep_half_chips(duration_correlators, dwell1, dwell2, second_dwells) + duration_offset;
    cycles = 4 * SAMPLE_CYCLES * (figure - 1);
    $display("duration %s, NC %0d, N1 %0d, N2 %0d, D %0d: %0d half chips in %0d cycles, model %0d in %0d",
             name, NUM_CORRELATORS, dwell1, dwell2, sweep_second_dwells[number], sweep_half_chips_seen[number],
             sweep_cycles[number], figure, cycles);
    if (sweep_second_dwells[number] != second_dwells || model_second_dwells[number] != second_dwells) begin
      fail($sformatf("duration %s: %0d second dwells, model %0d, expected %0d", name, sweep_second_dwells[number],
                     model_second_dwells[number], second_dwells));
    end
    if (sweep_half_chips_seen[number] != figure) begin
      fail($sformatf("duration %s: sweep took %0d half chips, model %0d", name, sweep_half_chips_seen[number], figure));
    end
    if (sweep_cycles[number] != cycles) begin
      fail($sformatf("duration %s: sweep took %0d cycles, model %0d", name, sweep_cycles[number], cycles));
    end
    if (sweep_half_chips_seen[number] != model_half_chips[number] || sweep_samples[number] != model_sweep_samples[number]) begin
      fail($sformatf("duration %s: %0d half chips and %0d samples, model sweep %0d and %0d", name,
                     sweep_half_chips_seen[number], sweep_samples[number], model_half_chips[number],
                     model_sweep_samples[number]));
    end
  endtask

  // one sweep from idle
  task automatic duration_single(int dwell1, int dwell2, int second_dwells);
    int window;
    int threshold;
    threshold = (second_dwells == 0) ? 65535 : 0;
    burst_only = (second_dwells == 2);
    window = window_for(100);
    pilot_window = window;
    configure(window, dwell1, dwell2, threshold, 0, 0);
    write_register(REG_SEARCH_CONTROL, 31'h5);
    wait_report(reports_checked + 1);
    check_duration("single", reports_checked, dwell1, dwell2, second_dwells);
    wait_idle();
  endtask

  // Three sweeps in continuous sweeping. The second starts as the first
  // one's report is taken, with the reference ahead by about (P - 1) * NC
  // half chips, and lasts until the third one's start sample.
  task automatic duration_continuous(int dwell1, int dwell2, int second_dwells);
    int window;
    int threshold;
    int first;
    threshold = (second_dwells == 0) ? 65535 : 0;
    burst_only = (second_dwells == 2);
    window = window_for(100);
    pilot_window = window;
    configure(window, dwell1, dwell2, threshold, 0, 0);
    first = reports_checked + 1;
    write_register(REG_SEARCH_CONTROL, 31'h7);
    wait_report(first + 1);
    write_register(REG_SEARCH_CONTROL, 31'h1);
    wait_report(first + 2);
    check_duration("continuous", first + 1, dwell1, dwell2, second_dwells);
    $display("report interval, NC %0d, N1 %0d, N2 %0d, D %0d: %0d samples, model %0d",
             NUM_CORRELATORS, dwell1, dwell2, second_dwells, dut_start_sample - dut_previous_start_sample,
             model_sweep_samples[first + 1]);
    if (dut_start_sample - dut_previous_start_sample != model_sweep_samples[first + 1]) begin
      fail($sformatf("continuous sweep every %0d samples, model %0d", dut_start_sample - dut_previous_start_sample,
                     model_sweep_samples[first + 1]));
    end
    wait_idle();
  endtask

  // One sweep per abort cycle: the abort meets the first pass's dwell
  // `dwell_number` from its last half-chip sample to the end of the gap
  // after it, the readout included, at SAMPLE_CYCLES cycles a sample. A
  // START follows in the 2 * NC + 21st cycle after the abort, and the next
  // sweep runs at a sample per cycle to keep the run short. The loop stops
  // at the first abort cycle that fails.
  task automatic abort_in_readouts(int dwell_number, int threshold);
    int last_offset;
    int offset;
    int dwell_end;
    int abort_at;
    int start_at;
    int trial_errors;
    int limit;
    int window;
    int readouts_met;
    bit started;
    last_offset = 4 * gap_half_chips(NUM_CORRELATORS) * SAMPLE_CYCLES;
    ready_percent = 100;
    burst_only = 0;
    pilot_amplitude = 20.0;
    noise_sigma = 12.0;
    pilot_frequency = 0;
    pilot_offset = 512 - NUM_CORRELATORS + 3;
    configure(window_for(40), 2, 1, threshold, 0, 300);
    readouts_met = 0;
    for (offset = 0; offset <= last_offset; offset++) begin
      trial_errors = errors;
      gap_min = SAMPLE_CYCLES - 1;
      gap_max = SAMPLE_CYCLES - 1;
      window = window_for(40);
      pilot_window = window;
      write_register(REG_SEARCH_WINDOW, 31'(window));
      write_register(REG_SEARCH_CONTROL, 31'h5);

      // the dwell's last half-chip sample is four samples after its last but one
      limit = samples_sent + 4000;
      while (!(model.state == searcher_model::DWELL && model.dwell_number == dwell_number
               && model.half_chips_left == 1) && samples_sent < limit) @(posedge clk);
      if (samples_sent >= limit) begin
        fail($sformatf("no dwell %0d in the first pass", dwell_number));
        return;
      end
      dwell_end = cycle + 4 * SAMPLE_CYCLES;
      abort_at = dwell_end + offset;
      write_at(abort_at, REG_SEARCH_CONTROL, 31'h0);
      if (dwell_end_cycle != dwell_end) fail($sformatf("dwell ended in cycle %0d, due in %0d", dwell_end_cycle, dwell_end));
      if (!aborting) fail("abort not seen while busy");
      @(negedge clk);
      if (dut.drain_busy) readouts_met++;

      window = window_for(40);
      pilot_window = window;
      write_register(REG_SEARCH_WINDOW, 31'(window));
      start_at = abort_at + 2 * NUM_CORRELATORS + 21;
      write_at(start_at, REG_SEARCH_CONTROL, 31'h5);
      if (aborting) fail($sformatf("busy still 1 at the START %0d cycles after the abort", start_at - abort_at));
      gap_min = 0;
      gap_max = 0;

      started = 0;
      limit = cycle + 2 * SAMPLE_CYCLES;
      while (!started && cycle < limit) begin
        @(negedge clk);
        started = dut.u_control.sweep_start;
      end
      if (!started) fail("START after the abort not taken");
      else wait_report(reports_checked + 1);
      wait_idle();
      if (errors != trial_errors) begin
        $display("abort in dwell %0d readout: failed at the abort %0d cycles after the dwell's last half-chip sample",
                 dwell_number, offset);
        return;
      end
    end
    gap_min = 0;
    gap_max = 0;
    read_all_energies();
    $display("abort in dwell %0d readout: %0d of %0d abort cycles (0 to %0d after the dwell's last half-chip sample) passed, %0d during the readout",
             dwell_number, offset, last_offset + 1, last_offset, readouts_met);
    if (readouts_met < 2 * NUM_CORRELATORS) fail($sformatf("only %0d aborts met a readout", readouts_met));
  endtask

  int sweep_start_samples;

  initial begin
    logic [30:0] value;
    int expected_half_chips;
    int window;
    bit found;
    void'($urandom(SEED));
    model = new(NUM_CORRELATORS);
    errors = 0;
    cycle = 0;
    samples_on = 0;
    gap_min = 0;
    gap_max = 2;
    gap_left = 0;
    slew_percent_x100 = 0;
    time_jump = 0;
    system_time = 0;
    pending_tb = 0;
    samples_sent = 0;
    pilot_amplitude = 20.0;
    noise_sigma = 12.0;
    pilot_frequency = 0;
    pilot_offset = 0;
    pilot_window = 0;
    read_capture = 0;
    aborting = 0;
    se_random_percent = 0;
    se_sweep_on = 0;
    se_taken = 0;
    se_sweep_next = 512;
    se_reads_checked = 0;
    ready_percent = 100;
    reports_checked = 0;
    model_report_cycle = -10;
    previous_rpt_valid = 0;
    previous_drain_busy = 0;
    readout_cycle = -1;
    last_write_cycle = -1;
    dwell_end_cycle = -1;
    for (int o = 0; o < 512; o++) shadow[o] = 'x;
    duration_offset = 0;
    duration_correlators = NUM_CORRELATORS;
    void'($value$plusargs("duration_offset=%d", duration_offset));
    void'($value$plusargs("duration_correlators=%d", duration_correlators));
    burst_only = 0;
    burst_base[0] = -1000;
    burst_base[1] = -1000;
    dut_samples = 0;
    dut_start_sample = 0;
    dut_previous_start_sample = 0;
    dut_sweep_samples = 0;
    dut_half_chips = 0;
    dut_second_dwells = 0;
    dut_first_dwell_cycle = -1;
    dut_end_cycle = -1;

    rst_n = 1'b0;
    smp_valid = 1'b0;
    smp_i = '0;
    smp_q = '0;
    tb_valid = 1'b0;
    tb_time = '0;
    tb_chip = 1'b0;
    reg_wr_en = 1'b0;
    reg_rd_en = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    se_req = 1'b0;
    se_addr = '0;
    rpt_ready = 1'b0;
    wait_cycles(5);
    @(negedge clk);
    rst_n = 1'b1;
    wait_cycles(3);

    check_pn_source(0);
    check_pn_source(1);

    // registers: reset values, write and read back, reserved addresses
    for (int address = 'h10; address <= 'h1F; address++) check_register(address);
    for (int address = 'h11; address <= 'h17; address++) begin
      write_register(address, 31'($urandom));
      check_register(address);
    end
    check_register('h18);
    check_register('h1F);
    read_register('h0F, value);
    if (value !== '0) fail("address 0x0F not zero");
    read_register('h20, value);
    if (value !== '0) fail("address 0x20 not zero");

    // sweep A: one sweep, pilot in bin 1, time steps of 1, reads during it
    samples_on = 1;
    wait_cycles(200);
    pilot_offset = 137 + NUM_CORRELATORS;
    pilot_frequency = 1200;
    window = window_for(400);
    pilot_window = window;
    configure(window, 16, 32, 700, 0, 1200);
    se_random_percent = 20;
    ready_percent = 40;
    sweep_start_samples = samples_sent;
    write_register(REG_SEARCH_CONTROL, 31'h5);
    wait_report(1);
    se_random_percent = 0;
    $display("sweep A: %0d samples, %0d half chips, %0d second dwells, %0d passes",
             model.sweep_samples, model.sweep_half_chip_count, model.second_dwells, last_report[1][29:20]);
    expected_half_chips = sweep_half_chips(NUM_CORRELATORS, 16, 32, model.second_dwells);
    if (model.sweep_half_chip_count != expected_half_chips) begin
      fail($sformatf("sweep took %0d half chips, formula %0d", model.sweep_half_chip_count, expected_half_chips));
    end
    check_peak(pilot_offset, 1);
    wait_idle();
    read_all_energies();
    check_register(REG_SEARCH_STATUS);

    // sweeps B and C: continuous, pilot in bin 0, time steps of 0 and 2,
    // one time jump, slow report acceptance
    pilot_offset = 411 - NUM_CORRELATORS;
    pilot_frequency = -800;
    window = window_for(150);
    pilot_window = window;
    configure(window, 24, 20, 500, -800, 300);
    slew_percent_x100 = 20;
    ready_percent = 10;
    se_random_percent = 10;
    gap_max = 3;
    write_register(REG_SEARCH_CONTROL, 31'h7);
    wait_report(2);
    check_peak(pilot_offset, 0);
    wait_cycles(500);
    time_jump = 4000;
    pilot_window = pilot_window + 500;
    wait_cycles(200);
    write_register(REG_SEARCH_CONTROL, 31'h1);
    wait_report(3);
    wait_idle();
    se_random_percent = 0;
    read_all_energies();
    check_register(REG_SEARCH_STATUS);

    // sweep D aborted in a dwell, then sweep E at once, which needs the
    // flushed coherent sums; a START during E is ignored
    slew_percent_x100 = 0;
    ready_percent = 70;
    gap_max = 2;
    pilot_offset = 5;
    pilot_frequency = 400;
    window = window_for(100);
    pilot_window = window;
    configure(window, 13, 40, 400, 400, -400);
    write_register(REG_SEARCH_CONTROL, 31'h5);
    while (!(model.state == searcher_model::DWELL && model.base < 300)) @(posedge clk);
    wait_cycles(40);
    write_register(REG_SEARCH_CONTROL, 31'h0);
    wait_idle();
    if (aborting) fail("abort did not finish");
    read_all_energies();
    window = window_for(60);
    pilot_window = window;
    write_register(REG_SEARCH_WINDOW, 31'(window));
    se_random_percent = 20;
    write_register(REG_SEARCH_CONTROL, 31'h5);
    wait_cycles(3000);
    write_register(REG_SEARCH_CONTROL, 31'h5);
    wait_report(4);
    check_peak(pilot_offset, 0);
    wait_idle();
    se_random_percent = 0;
    read_all_energies();
    check_register(REG_SEARCH_STATUS);
    check_register(REG_SEARCH_CONTROL);

    // sweep F: zero input, so every energy ties at 0 and the ranking falls
    // back to the lowest offsets in bin 0; dwells of one chip
    pilot_amplitude = 0.0;
    noise_sigma = 0.0;
    window = window_for(30);
    configure(window, 1, 0, 0, 0, 0);
    write_register(REG_SEARCH_CONTROL, 31'h1);
    write_register(REG_SEARCH_CONTROL, 31'h5);
    wait_report(5);
    for (int k = 0; k < 4; k++) begin
      if (last_report[2 + k] !== 32'(k << 17)) fail($sformatf("tie rank %0d reports %h", k, last_report[2 + k]));
    end
    wait_idle();
    read_all_energies();

    // sweep G: strong noiseless pilot whose energies saturate in both dwells
    pilot_amplitude = 110.0;
    pilot_offset = 256;
    pilot_frequency = 0;
    window = window_for(80);
    pilot_window = window;
    configure(window, 31, 0, 60000, 0, 2000);
    write_register(REG_SEARCH_CONTROL, 31'h5);
    wait_report(6);
    // neighbours may saturate too, and ties go to the lower offset
    found = 0;
    for (int k = 0; k < 4; k++) begin
      if (last_report[2 + k][25:17] == 9'(pilot_offset) && last_report[2 + k][15:0] == 16'hFFFF) found = 1;
    end
    if (!found) fail("saturated pilot not among the four strongest");
    wait_idle();
    read_all_energies();

    // sweep H: the reference lags by 0xDFFE half chips, the longest advance,
    // with a sample in every cycle, so each readout has the shortest gap
    pilot_amplitude = 20.0;
    noise_sigma = 12.0;
    window = window_for('hDFFE);
    pilot_window = window;
    configure(window, 4, 4, 0, 0, 0);
    gap_max = 0;
    write_register(REG_SEARCH_CONTROL, 31'h5);
    wait_report(7);
    $display("sweep H: %0d samples, %0d half chips", model.sweep_samples, model.sweep_half_chip_count);
    if (model.sweep_samples > 32800 + 4 * model.sweep_half_chip_count + 8) fail("placement over 32,800 samples");
    wait_idle();
    read_all_energies();
    check_register(REG_SEARCH_STATUS);

    // sweep durations of the specification's dwell settings, with the
    // pilot on in the first dwells of two passes for D = 2 and in every
    // dwell for D = P
    gap_min = SAMPLE_CYCLES - 1;
    gap_max = SAMPLE_CYCLES - 1;
    ready_percent = 100;
    burst_base[0] = 512 - 2 * NUM_CORRELATORS;
    burst_base[1] = 512 - 5 * NUM_CORRELATORS;
    duration_single(16, 64, 0);
    duration_single(16, 64, 2);
    duration_single(64, 256, 0);
    duration_single(64, 256, 2);
    burst_only = 0;
    window = window_for(100);
    pilot_window = window;
    configure(window, 16, 64, 0, 0, 0);
    write_register(REG_SEARCH_CONTROL, 31'h5);
    wait_report(reports_checked + 1);
    check_duration("single", reports_checked, 16, 64, sweep_passes(NUM_CORRELATORS));
    wait_idle();
    duration_continuous(16, 64, 0);
    duration_continuous(16, 64, 2);
    duration_continuous(64, 256, 0);
    duration_continuous(64, 256, 2);
    burst_only = 0;

    // aborts in and after a readout, each followed by a START at once;
    // after a failure the model no longer follows the searcher
    abort_in_readouts(1, 100);
    if (errors == 0) abort_in_readouts(2, 0);

    $display("NUM_CORRELATORS %0d: %0d reports, %0d SE reads checked, %0d samples, %0d cycles",
             NUM_CORRELATORS, reports_checked, se_reads_checked, samples_sent, cycle);
    if (errors == 0) $display("PASS");
    else $display("FAIL (%0d errors)", errors);
    $finish;
  end

  // overall limit
  initial begin
    #(200_000_000);
    $display("FAIL (time limit)");
    $finish;
  end

endmodule
