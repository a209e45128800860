// Bit-exact reference model of the searcher, stepped once per valid sample.
// It keeps no notion of cycles: register writes, samples and report hand-offs
// must reach it in the order in which the searcher sees them.
package searcher_model_pkg;

  import demod_pkg::*;

  localparam int SEARCH_OFFSETS = 512;
  localparam int PN_CHIPS = 32768;
  localparam int REPORT_WORDS = 6;
  localparam int MAX_CORRELATORS = 32;

  localparam int REG_SEARCH_CONTROL = 'h10;
  localparam int REG_SEARCH_WINDOW = 'h11;
  localparam int REG_SEARCH_DWELL1 = 'h12;
  localparam int REG_SEARCH_DWELL2 = 'h13;
  localparam int REG_SEARCH_THRESHOLD = 'h14;
  localparam int REG_SEARCH_FREQ0 = 'h15;
  localparam int REG_SEARCH_FREQ1 = 'h16;
  localparam int REG_SEARCH_STATUS = 'h17;

  // short PN chips by generator index
  bit pn_table_i[PN_CHIPS];
  bit pn_table_q[PN_CHIPS];
  bit pn_table_filled;

  function automatic void fill_pn_tables();
    logic [14:0] window_i;
    logic [14:0] window_q;
    logic        next_i;
    logic        next_q;
    window_i = 15'h0001;
    window_q = 15'h0001;
    for (int index = 0; index < PN_CHIPS; index++) begin
      pn_table_i[index] = (index == PN_CHIPS - 1) ? 1'b0 : window_i[0];
      pn_table_q[index] = (index == PN_CHIPS - 1) ? 1'b0 : window_q[0];
      next_i = window_i[14] ^ window_i[9] ^ window_i[7] ^ window_i[6] ^ window_i[5] ^ window_i[1];
      next_q = window_q[14] ^ window_q[11] ^ window_q[10] ^ window_q[9] ^ window_q[8] ^ window_q[4] ^ window_q[3] ^ window_q[2];
      if (index != PN_CHIPS - 2) begin
        window_i = {window_i[13:0], next_i};
        window_q = {window_q[13:0], next_q};
      end
    end
    pn_table_filled = 1'b1;
  endfunction

  function automatic bit pn_chip_i(int index);
    if (!pn_table_filled) fill_pn_tables();
    return pn_table_i[index & (PN_CHIPS - 1)];
  endfunction

  function automatic bit pn_chip_q(int index);
    if (!pn_table_filled) fill_pn_tables();
    return pn_table_q[index & (PN_CHIPS - 1)];
  endfunction

  // rotator table
  function automatic int quarter_wave(int r);
    case (r)
      0: return 15;
      1: return 15;
      2: return 14;
      3: return 12;
      4: return 11;
      5: return 8;
      6: return 6;
      7: return 3;
      default: return 0;
    endcase
  endfunction

  function automatic int rotator_cos(int n);
    int r;
    r = n & 7;
    case ((n >> 3) & 3)
      0: return quarter_wave(r);
      1: return -quarter_wave(8 - r);
      2: return -quarter_wave(r);
      default: return quarter_wave(8 - r);
    endcase
  endfunction

  function automatic int rotator_sin(int n);
    int r;
    r = n & 7;
    case ((n >> 3) & 3)
      0: return quarter_wave(8 - r);
      1: return quarter_wave(r);
      2: return -quarter_wave(8 - r);
      default: return -quarter_wave(r);
    endcase
  endfunction

  // A and B of the rotated sample; >>> on int is a floor shift
  function automatic int rotated_sum(int i, int q, int n);
    int u;
    int w;
    u = rotator_cos(n) - rotator_sin(n);
    w = rotator_cos(n) + rotator_sin(n);
    return (i * u + q * w + 16) >>> 5;
  endfunction

  function automatic int rotated_difference(int i, int q, int n);
    int u;
    int w;
    u = rotator_cos(n) - rotator_sin(n);
    w = rotator_cos(n) + rotator_sin(n);
    return (i * w - q * u + 16) >>> 5;
  endfunction

  function automatic int effective_dwell(int dwell_chips);
    return (dwell_chips == 0) ? 1 : dwell_chips;
  endfunction

  function automatic int energy_shift(int dwell_chips);
    int chips;
    int shift;
    chips = effective_dwell(dwell_chips);
    shift = 0;
    while ((chips >> (shift + 1)) != 0) shift++;
    return shift;
  endfunction

  function automatic int dwell_energy(int sum_i, int sum_q, int shift, int previous);
    int scaled_i;
    int scaled_q;
    int squares;
    int total;
    scaled_i = sum_i >>> shift;
    scaled_q = sum_q >>> shift;
    if (scaled_i < 0) scaled_i = -scaled_i;
    if (scaled_q < 0) scaled_q = -scaled_q;
    if (scaled_i >= 256 || scaled_q >= 256) squares = 131071;
    else squares = scaled_i * scaled_i + scaled_q * scaled_q;
    total = squares + previous;
    return (total > 65535) ? 65535 : total;
  endfunction

  function automatic int gap_half_chips(int num_correlators);
    return num_correlators / 2 + 4;
  endfunction

  function automatic int sweep_passes(int num_correlators);
    return (SEARCH_OFFSETS + num_correlators - 1) / num_correlators;
  endfunction

  // first dwell's first half-chip sample to the sweep's last, time steps of 1
  function automatic int sweep_half_chips(int num_correlators, int n1, int n2, int second_dwells);
    int passes;
    int slew;
    passes = sweep_passes(num_correlators);
    slew = (num_correlators + 6) / 7;
    return passes * (2 * effective_dwell(n1) + gap_half_chips(num_correlators))
         + second_dwells * (2 * effective_dwell(n2) + gap_half_chips(num_correlators))
         + (passes - 1) * (slew - 1);
  endfunction

  class searcher_model;

    typedef enum int {IDLE, PLACE, DWELL, GAP} state_t;

    int num_correlators;
    int delay_length;

    // registers
    bit        enable;
    bit        continuous;
    int        window;
    int        dwell1;
    int        dwell2;
    int        threshold;
    int        frequency[2];
    int        sweep_count;

    // sweep control
    state_t    state;
    bit        start_pending;
    bit        report_waiting;
    bit        previous_bit2;
    int        error;
    int        base;
    int        dwell_number;
    int        dwell_shift;
    int        half_chips_left;
    int        gap_count;
    int        phase[2];

    // PN reference
    int        chip_index;
    bit        half_phase;
    bit        delay_i[MAX_CORRELATORS / 2 + 1];
    bit        delay_q[MAX_CORRELATORS / 2 + 1];

    // correlators, index [correlator][bin]
    int        sum_i[MAX_CORRELATORS][2];
    int        sum_q[MAX_CORRELATORS][2];
    int        energy[MAX_CORRELATORS][2];
    bit        passed[MAX_CORRELATORS];
    bit        any_passed;

    // results
    logic [31:0] se[SEARCH_OFFSETS];
    int        best_energy[4];
    int        best_bin[4];
    int        best_offset[4];
    int        pass_count;
    logic [31:0] reports[$];

    // statistics of the last sweep
    int        start_time;
    int        sweep_samples;
    int        second_dwells;
    int        sweep_half_chip_count;
    int        samples_in_sweep;
    int        half_chips_in_sweep;
    bit        first_dwell_seen;

    function new(int num_correlators_in);
      num_correlators = num_correlators_in;
      delay_length = num_correlators / 2;
      reset();
    endfunction

    function void reset();
      enable = 0;
      continuous = 0;
      window = 0;
      dwell1 = 64;
      dwell2 = 256;
      threshold = 1024;
      frequency[0] = 0;
      frequency[1] = 0;
      sweep_count = 0;
      state = IDLE;
      start_pending = 0;
      report_waiting = 0;
      previous_bit2 = 0;
      error = 0;
      base = 0;
      dwell_number = 1;
      dwell_shift = 0;
      half_chips_left = 0;
      gap_count = 0;
      phase[0] = 0;
      phase[1] = 0;
      chip_index = 0;
      half_phase = 0;
      // entry 0 is the generator output, the rest reset to 0
      for (int m = 0; m <= MAX_CORRELATORS / 2; m++) begin
        delay_i[m] = 1'b0;
        delay_q[m] = 1'b0;
      end
      delay_i[0] = pn_chip_i(0);
      delay_q[0] = pn_chip_q(0);
      for (int j = 0; j < MAX_CORRELATORS; j++) begin
        for (int bin = 0; bin < 2; bin++) begin
          sum_i[j][bin] = 0;
          sum_q[j][bin] = 0;
          energy[j][bin] = 0;
        end
        passed[j] = 1'b0;
      end
      any_passed = 0;
      for (int o = 0; o < SEARCH_OFFSETS; o++) se[o] = '0;
      clear_best();
      pass_count = 0;
      reports.delete();
      start_time = 0;
      sweep_samples = 0;
      second_dwells = 0;
      sweep_half_chip_count = 0;
      samples_in_sweep = 0;
      half_chips_in_sweep = 0;
      first_dwell_seen = 0;
    endfunction

    function bit busy();
      return start_pending || report_waiting || (state != IDLE);
    endfunction

    function void write_reg(int address, logic [30:0] data);
      case (address)
        REG_SEARCH_CONTROL: begin
          if (data[0] && data[2] && !busy()) start_pending = 1;
          if (!data[0]) abort();
          enable = data[0];
          continuous = data[1];
        end
        REG_SEARCH_WINDOW: window = int'(data[14:0]);
        REG_SEARCH_DWELL1: dwell1 = int'(data[8:0]);
        REG_SEARCH_DWELL2: dwell2 = int'(data[8:0]);
        REG_SEARCH_THRESHOLD: threshold = int'(data[15:0]);
        REG_SEARCH_FREQ0: frequency[0] = int'(data[15:0]);
        REG_SEARCH_FREQ1: frequency[1] = int'(data[15:0]);
        default: ;
      endcase
    endfunction

    function logic [30:0] read_reg(int address);
      logic [30:0] value;
      value = '0;
      case (address)
        REG_SEARCH_CONTROL: value[1:0] = {continuous, enable};
        REG_SEARCH_WINDOW: value[14:0] = window[14:0];
        REG_SEARCH_DWELL1: value[8:0] = dwell1[8:0];
        REG_SEARCH_DWELL2: value[8:0] = dwell2[8:0];
        REG_SEARCH_THRESHOLD: value[15:0] = threshold[15:0];
        REG_SEARCH_FREQ0: value[15:0] = frequency[0][15:0];
        REG_SEARCH_FREQ1: value[15:0] = frequency[1][15:0];
        REG_SEARCH_STATUS: begin
          value[0] = busy();
          value[1] = report_waiting;
          value[28:16] = sweep_count[12:0];
        end
        default: ;
      endcase
      return value;
    endfunction

    function void abort();
      start_pending = 0;
      if (state != IDLE) begin
        state = IDLE;
        for (int j = 0; j < num_correlators; j++) begin
          for (int bin = 0; bin < 2; bin++) begin
            sum_i[j][bin] = 0;
            sum_q[j][bin] = 0;
          end
        end
      end
    endfunction

    function void report_taken();
      report_waiting = 0;
      if (enable && continuous) start_pending = 1;
    endfunction

    function logic [31:0] se_word(int offset);
      return se[offset];
    endfunction

    function bit pop_report(output logic [31:0] words[REPORT_WORDS]);
      if (reports.size() < REPORT_WORDS) return 0;
      for (int k = 0; k < REPORT_WORDS; k++) words[k] = reports.pop_front();
      return 1;
    endfunction

    function void clear_best();
      for (int k = 0; k < 4; k++) begin
        best_energy[k] = 0;
        best_bin[k] = 0;
        best_offset[k] = SEARCH_OFFSETS - 1;
      end
    endfunction

    // reference position as a half-chip count
    function int reference_position();
      return chip_index * 2 + int'(half_phase);
    endfunction

    function void step_generator();
      for (int m = delay_length; m >= 1; m--) begin
        delay_i[m] = delay_i[m - 1];
        delay_q[m] = delay_q[m - 1];
      end
      chip_index = (chip_index + 1) & (PN_CHIPS - 1);
      delay_i[0] = pn_chip_i(chip_index);
      delay_q[0] = pn_chip_q(chip_index);
    endfunction

    function void advance(int move);
      if (move == 2) begin
        step_generator();
      end else if (move == 1) begin
        if (half_phase) step_generator();
        half_phase = !half_phase;
      end
    endfunction

    function void correlate(int i, int q, bit first);
      int index;
      int a[2];
      int b[2];
      int tap;
      bit chip_i;
      bit chip_q;
      int value_i;
      int value_q;
      for (int bin = 0; bin < 2; bin++) begin
        if (first) phase[bin] = 0;
        index = (phase[bin] >> 11) & 31;
        a[bin] = rotated_sum(i, q, index);
        b[bin] = rotated_difference(i, q, index);
        phase[bin] = (phase[bin] + frequency[bin]) & 'hFFFF;
      end
      for (int j = 0; j < num_correlators; j++) begin
        tap = (j + 1 - int'(half_phase)) >> 1;
        chip_i = delay_i[tap];
        chip_q = delay_q[tap];
        for (int bin = 0; bin < 2; bin++) begin
          if (chip_i == chip_q) begin
            value_i = chip_i ? -a[bin] : a[bin];
            value_q = chip_q ? b[bin] : -b[bin];
          end else begin
            value_i = chip_i ? -b[bin] : b[bin];
            value_q = chip_q ? a[bin] : -a[bin];
          end
          sum_i[j][bin] = wrap_sum(sum_i[j][bin] + value_i);
          sum_q[j][bin] = wrap_sum(sum_q[j][bin] + value_q);
        end
      end
    endfunction

    // 18-bit two's complement, as the correlators hold it
    function int wrap_sum(int value);
      logic [17:0] bits;
      bits = value[17:0];
      return int'($signed(bits));
    endfunction

    function void write_energy(int offset, int energy0, int energy1);
      int candidate;
      int bin;
      int position;
      se[offset] = {energy1[15:0], energy0[15:0]};
      candidate = (energy1 > energy0) ? energy1 : energy0;
      bin = (energy1 > energy0) ? 1 : 0;
      position = 4;
      for (int k = 3; k >= 0; k--) begin
        if (candidate > best_energy[k] || (candidate == best_energy[k] && offset < best_offset[k])) position = k;
      end
      if (position < 4) begin
        for (int k = 3; k > position; k--) begin
          best_energy[k] = best_energy[k - 1];
          best_bin[k] = best_bin[k - 1];
          best_offset[k] = best_offset[k - 1];
        end
        best_energy[position] = candidate;
        best_bin[position] = bin;
        best_offset[position] = offset;
      end
    endfunction

    function void readout();
      int offset;
      bit valid;
      bit pass;
      if (dwell_number == 1) any_passed = 0;
      for (int j = num_correlators - 1; j >= 0; j--) begin
        for (int bin = 0; bin < 2; bin++) begin
          energy[j][bin] = dwell_energy(sum_i[j][bin], sum_q[j][bin], dwell_shift,
                                        (dwell_number == 2) ? energy[j][bin] : 0);
          sum_i[j][bin] = 0;
          sum_q[j][bin] = 0;
        end
        offset = base + j;
        valid = (offset >= 0);
        if (dwell_number == 1) begin
          pass = valid && (energy[j][0] > threshold || energy[j][1] > threshold);
          passed[j] = pass;
          if (pass) begin
            any_passed = 1;
            pass_count++;
          end else if (valid) begin
            write_energy(offset, energy[j][0], energy[j][1]);
          end
        end else if (passed[j]) begin
          write_energy(offset, energy[j][0], energy[j][1]);
        end
      end
    endfunction

    function void finish_sweep();
      logic [31:0] word;
      sweep_count = (sweep_count + 1) & 8191;
      reports.push_back(result_header(TYPE_SEARCH, 10'd5, sweep_count[12:0]));
      word = '0;
      word[19:0] = start_time[19:0];
      word[29:20] = pass_count[9:0];
      reports.push_back(word);
      for (int k = 0; k < 4; k++) begin
        word = '0;
        word[15:0] = best_energy[k][15:0];
        word[16] = best_bin[k][0];
        word[25:17] = best_offset[k][8:0];
        reports.push_back(word);
      end
      report_waiting = 1;
      state = IDLE;
      sweep_samples = samples_in_sweep;
      sweep_half_chip_count = half_chips_in_sweep;
    endfunction

    function void decide();
      if (dwell_number == 1 && any_passed) begin
        dwell_number = 2;
        second_dwells++;
        state = PLACE;
      end else if (base <= 0) begin
        finish_sweep();
      end else begin
        base = base - num_correlators;
        error = (error + num_correlators) & 'hFFFF;
        dwell_number = 1;
        state = PLACE;
      end
    endfunction

    function void begin_sweep(logic [19:0] time_value);
      start_pending = 0;
      base = SEARCH_OFFSETS - num_correlators;
      error = (int'(time_value[17:2]) - reference_position() - 2 * window - base) & 'hFFFF;
      state = PLACE;
      dwell_number = 1;
      start_time = int'(time_value);
      pass_count = 0;
      second_dwells = 0;
      clear_best();
      samples_in_sweep = 1;
      half_chips_in_sweep = 0;
      first_dwell_seen = 0;
    endfunction

    function void sample(logic [7:0] i, logic [7:0] q, logic [19:0] time_value);
      bit half_chip;
      int moved;
      int move;
      int dwell_chips;
      half_chip = (time_value[2] != previous_bit2);
      previous_bit2 = time_value[2];

      if (state == IDLE) begin
        if (start_pending) begin_sweep(time_value);
        return;
      end

      samples_in_sweep++;
      if (first_dwell_seen && half_chip) half_chips_in_sweep++;

      // reference move
      moved = (error + int'(half_chip)) & 'hFFFF;
      if (moved == 0 || moved >= 'hE000) move = 0;
      else if (moved == 1) move = 1;
      else move = 2;
      advance(move);
      error = (moved - move) & 'hFFFF;

      case (state)
        PLACE: begin
          if (half_chip && error == 0) begin
            if (!first_dwell_seen) begin
              first_dwell_seen = 1;
              half_chips_in_sweep = 1;
            end
            dwell_chips = (dwell_number == 1) ? dwell1 : dwell2;
            dwell_shift = energy_shift(dwell_chips);
            half_chips_left = 2 * effective_dwell(dwell_chips) - 1;
            correlate(int'($signed(i)), int'($signed(q)), 1'b1);
            state = DWELL;
          end
        end
        DWELL: begin
          if (half_chip) begin
            correlate(int'($signed(i)), int'($signed(q)), 1'b0);
            half_chips_left--;
            if (half_chips_left == 0) begin
              readout();
              gap_count = 0;
              state = GAP;
            end
          end
        end
        GAP: begin
          if (half_chip) begin
            gap_count++;
            if (gap_count == gap_half_chips(num_correlators)) decide();
          end
        end
        default: ;
      endcase
    endfunction

  endclass

endpackage
