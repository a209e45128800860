// Bit-exact model of the rake fingers and combiner, one popped sample at a
// time, with the signal generation functions (short PN, Walsh, long code, transmitted
// chip) that a signal generator needs. The model also follows the time base,
// including its slew and preset rules, so it needs only the samples, the
// FIFO read cycle of each, and the register writes in order.
package rake_model_pkg;

  localparam int MODULUS = 786432;
  localparam int HALF_MODULUS = 393216;
  localparam int SYMBOLS = 1536;
  localparam int DESKEW_SYMBOLS = 5;
  localparam int OFFSET_LIMIT = 2048;
  localparam int UPDATE_SAMPLES = 15;
  localparam logic [41:0] LC_TAPS = 42'h0a8e6f04ef;

  localparam int ROTATOR_TABLE [16] = '{31, 31, 30, 29, 28, 27, 25, 23, 21, 18, 16, 13, 10, 8, 5, 2};

  // short PN tables, built on first use
  bit pn_table_i [32768];
  bit pn_table_q [32768];
  bit pn_built = 1'b0;

  function automatic void build_pn();
    logic [14:0] window_i;
    logic [14:0] window_q;
    logic next_i;
    logic next_q;
    window_i = 15'h0001;
    window_q = 15'h0001;
    for (int c = 0; c < 32768; c++) begin
      pn_table_i[c] = (c == 32767) ? 1'b0 : window_i[0];
      pn_table_q[c] = (c == 32767) ? 1'b0 : window_q[0];
      if (c != 32766) begin
        next_i = window_i[14] ^ window_i[9] ^ window_i[7] ^ window_i[6] ^ window_i[5] ^ window_i[1];
        next_q = window_q[14] ^ window_q[11] ^ window_q[10] ^ window_q[9] ^ window_q[8] ^ window_q[4] ^ window_q[3] ^ window_q[2];
        window_i = {window_i[13:0], next_i};
        window_q = {window_q[13:0], next_q};
      end
    end
    pn_built = 1'b1;
  endfunction

  function automatic bit short_pn_i(int chip);
    if (!pn_built) build_pn();
    return pn_table_i[chip & 32767];
  endfunction

  function automatic bit short_pn_q(int chip);
    if (!pn_built) build_pn();
    return pn_table_q[chip & 32767];
  endfunction

  function automatic bit walsh_chip(int code, int j);
    logic [5:0] both;
    both = 6'(code) & 6'(j);
    return ^both;
  endfunction

  function automatic logic [41:0] lc_step(logic [41:0] state);
    return {state[40:0], 1'b0} ^ (state[41] ? LC_TAPS : 42'd0);
  endfunction

  function automatic bit lc_chip(logic [41:0] state, logic [41:0] mask);
    return ^(state & mask);
  endfunction

  function automatic logic [41:0] lc_advance(logic [41:0] state, longint chips);
    logic [41:0] s;
    s = state;
    for (longint n = 0; n < chips; n++) s = lc_step(s);
    return s;
  endfunction

  function automatic int pc_position(bit b20, bit b21, bit b22, bit b23);
    return 8 * int'(b23) + 4 * int'(b22) + 2 * int'(b21) + int'(b20);
  endfunction

  function automatic int rotator_cos(int k);
    int m;
    m = k & 15;
    case ((k >> 4) & 3)
      0: return ROTATOR_TABLE[m];
      1: return -ROTATOR_TABLE[15 - m];
      2: return -ROTATOR_TABLE[m];
      default: return ROTATOR_TABLE[15 - m];
    endcase
  endfunction

  function automatic int rotator_sin(int k);
    int m;
    m = k & 15;
    case ((k >> 4) & 3)
      0: return ROTATOR_TABLE[15 - m];
      1: return ROTATOR_TABLE[m];
      2: return -ROTATOR_TABLE[15 - m];
      default: return -ROTATOR_TABLE[m];
    endcase
  endfunction

  // transmitted chip c: (gp + gt d W(code, c)) (a + j b)
  function automatic void tx_chip(real gp, real gt, int d, int code, longint c, output real re, output real im);
    real amplitude;
    int a;
    int b;
    amplitude = gp + gt * real'(d) * (walsh_chip(code, int'(c % 64)) ? -1.0 : 1.0);
    a = short_pn_i(int'(c % 32768)) ? -1 : 1;
    b = short_pn_q(int'(c % 32768)) ? -1 : 1;
    re = amplitude * real'(a);
    im = amplitude * real'(b);
  endfunction

  function automatic int clamp(int value, int low, int high);
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  function automatic int wrap_time(int value);
    int v;
    v = value % MODULUS;
    if (v < 0) v += MODULUS;
    return v;
  endfunction

  function automatic int signed_offset(int offset);
    return (offset >= HALF_MODULUS) ? offset - MODULUS : offset;
  endfunction

  typedef struct {
    int     symbol;
    int     bank;
    int     index;
    int     value;
    longint sample;
  } sym_entry_t;

  typedef struct {
    int bank;
    int rates;
    int cont;
  } frame_entry_t;

  typedef struct {
    int     group;
    int     decision;
    longint sample;
    longint cycle;
    bit     by_leave;
  } pc_entry_t;

  typedef struct {
    bit     advance;
    longint decided;
  } slew_entry_t;

  typedef enum int {ASSIGN_IDLE, ASSIGN_FIRST, ASSIGN_SECOND} assign_state_t;

  typedef struct {
    // registers
    bit  enable;
    bit  dll_enable;
    bit  fll_enable;
    int  walsh;
    int  target;
    int  loop_field;
    int  lock_threshold;
    int  freq;
    // free clock
    int  local_time;
    assign_state_t assign_state;
    int  distance;
    int  dll_request;
    bit  clear_pending;
    int  offset;
    // datapath and loops
    int  phase;
    int  pilot_i;
    int  pilot_q;
    int  cross_i;
    int  cross_q;
    int  data;
    int  filter_i;
    int  filter_q;
    int  weight_i;
    int  weight_q;
    int  pending_weight_i;
    int  pending_weight_q;
    int  prev_i;
    int  prev_q;
    int  energy;
    bit  locked;
    int  dll_acc;
    int  update_count;
    int  pending_energy;
    bit  pending_lock;
    int  pending_delta;
    int  pending_dll;
  } finger_t;

  typedef struct {
    bit end_of_symbol;
    int data;
    int symbol;
    bit combined;
    bit eligible;
    bit present;
    int offset;
  } finger_event_t;

  class rake_model;

    finger_t fingers [4];

    // combiner registers
    int  control;
    int  scale;
    logic [41:0] lc_mask;
    logic [41:0] lc_load_state;
    bit  lc_armed;
    int  tracking;
    int  advances;
    int  retards;
    int  decisions;
    int  last_decision;

    // combiner state
    logic [41:0] lc_state;
    bit  lc_history [8];
    int  deskew [8];
    int  pc_symbol_current;
    int  pc_symbol_previous;
    bit  participant [4];
    int  pc_symbol;
    int  pc_sum;
    bit  pc_done;
    bit  active;
    int  tracking_decision;
    int  tracking_count;
    longint decision_sample;

    // time base
    bit  tb_started;
    int  tb_time;
    bit  preset_pending;
    int  preset_value;
    int  slew_pending;
    longint slew_request_cycle;

    longint sample_count;

    sym_entry_t   sym_q[$];
    frame_entry_t frame_q[$];
    pc_entry_t    pc_q[$];
    slew_entry_t  slew_q[$];

    function new();
      reset();
    endfunction

    function void reset();
      finger_t blank;
      for (int f = 0; f < 4; f++) begin
        fingers[f] = blank;
        fingers[f].loop_field = 'hB255;
        fingers[f].lock_threshold = 64;
        fingers[f].assign_state = ASSIGN_IDLE;
        participant[f] = 1'b0;
      end
      control = 'h78;
      scale = 'h808;
      lc_mask = '0;
      lc_load_state = '0;
      lc_armed = 1'b0;
      tracking = 'h8040;
      advances = 0;
      retards = 0;
      decisions = 0;
      last_decision = 0;
      lc_state = '0;
      for (int n = 0; n < 8; n++) begin
        lc_history[n] = 1'b0;
        deskew[n] = 0;
      end
      pc_symbol_current = 1600;
      pc_symbol_previous = 1600;
      pc_symbol = 1600;
      pc_sum = 0;
      pc_done = 1'b0;
      active = 1'b0;
      tracking_decision = 0;
      tracking_count = -1;
      decision_sample = 0;
      tb_started = 1'b0;
      tb_time = 0;
      preset_pending = 1'b0;
      preset_value = 0;
      slew_pending = 0;
      slew_request_cycle = 0;
      sample_count = 0;
      sym_q.delete();
      frame_q.delete();
      pc_q.delete();
      slew_q.delete();
    endfunction

    // register access
    function void write(int addr, int data);
      int f;
      int r;
      if (addr >= 'h20 && addr < 'h60) begin
        f = (addr - 'h20) >> 4;
        r = addr & 15;
        case (r)
          0: begin
            if (data[0] && !fingers[f].enable) fingers[f].clear_pending = 1'b1;
            fingers[f].enable = data[0];
            fingers[f].dll_enable = data[1];
            fingers[f].fll_enable = data[2];
            fingers[f].walsh = (data >> 3) & 63;
          end
          1: begin
            fingers[f].target = data & 'hFFFFF;
            fingers[f].assign_state = ASSIGN_FIRST;
          end
          2: fingers[f].loop_field = data & 'h1FFFF;
          3: fingers[f].lock_threshold = data & 'h7FF;
          4: fingers[f].freq = int'($signed(data[15:0]));
          default: ;
        endcase
      end else begin
        case (addr)
          'h60: control = data & 'hFF;
          'h61: scale = data & 'hF1F;
          'h62: lc_mask[30:0] = data[30:0];
          'h63: lc_mask[41:31] = data[10:0];
          'h64: lc_load_state[30:0] = data[30:0];
          'h65: lc_load_state[41:31] = data[10:0];
          'h66: lc_armed = data[0];
          'h67: tracking = data & 'hFFFFFF;
          default: ;
        endcase
      end
    endfunction

    function int read(int addr);
      int f;
      if (addr >= 'h20 && addr < 'h60) begin
        f = (addr - 'h20) >> 4;
        case (addr & 15)
          0: return int'(fingers[f].enable) | (int'(fingers[f].dll_enable) << 1) | (int'(fingers[f].fll_enable) << 2) | (fingers[f].walsh << 3);
          1: return fingers[f].target;
          2: return fingers[f].loop_field;
          3: return fingers[f].lock_threshold;
          4: return fingers[f].freq & 'hFFFF;
          5: return int'(fingers[f].locked) | (int'(slewing(f)) << 1);
          6: return fingers[f].offset;
          7: return fingers[f].energy;
          default: return 0;
        endcase
      end
      case (addr)
        'h60: return control;
        'h61: return scale;
        'h62: return int'(lc_mask[30:0]);
        'h63: return int'(lc_mask[41:31]);
        'h64: return int'(lc_load_state[30:0]);
        'h65: return int'(lc_load_state[41:31]);
        'h66: return int'(lc_armed);
        'h67: return tracking;
        'h68: return (advances & 'hFFFF) | ((retards & 'h7FFF) << 16);
        'h69: return (decisions & 'hFFFF) | (last_decision << 16);
        'h6A: return int'(active);
        default: return 0;
      endcase
    endfunction

    function void preset_time(int value);
      preset_pending = 1'b1;
      preset_value = ((value & 'hC0000) == 'hC0000) ? (value & 'h3FFFF) : (value & 'hFFFFF);
    endfunction

    function int offset(int f);
      return fingers[f].offset;
    endfunction

    function bit locked(int f);
      return fingers[f].locked;
    endfunction

    function int frequency(int f);
      return fingers[f].freq;
    endfunction

    function int system_time();
      return tb_time;
    endfunction

    function bit slewing(int f);
      return fingers[f].assign_state != ASSIGN_IDLE || fingers[f].distance != 0;
    endfunction

    // time base: the step of this sample and its boundary strobes
    function void time_step(longint cycle, output bit chip, output bit symbol, output bit pcg, output bit frame);
      int step;
      int previous;
      bit use_slew;
      use_slew = slew_pending != 0 && cycle > slew_request_cycle;
      if (!tb_started) begin
        tb_started = 1'b1;
        tb_time = 0;
        chip = 1'b1;
        symbol = 1'b1;
        pcg = 1'b1;
        frame = 1'b1;
      end else if (preset_pending) begin
        tb_time = preset_value;
        chip = (tb_time % 8) == 0;
        symbol = (tb_time % 512) == 0;
        pcg = (tb_time % 12288) == 0;
        frame = (tb_time % 196608) == 0;
      end else begin
        step = 1;
        if (use_slew) step = (slew_pending > 0) ? 2 : 0;
        previous = tb_time;
        tb_time = wrap_time(tb_time + step);
        chip = step > 0 && (previous / 8) != ((previous + step) / 8);
        symbol = step > 0 && (previous / 512) != ((previous + step) / 512);
        pcg = step > 0 && (previous / 12288) != ((previous + step) / 12288);
        frame = step > 0 && (previous / 196608) != ((previous + step) / 196608);
      end
      preset_pending = 1'b0;
      if (use_slew) slew_pending = 0;
    endfunction

    function void despread(int ri, int rq, bit pn_i, bit pn_q, output int yi, output int yq);
      int a;
      int b;
      a = pn_i ? -1 : 1;
      b = pn_q ? -1 : 1;
      yi = a * ri + b * rq;
      yq = a * rq - b * ri;
    endfunction

    function void clear_finger(int f);
      fingers[f].phase = 0;
      fingers[f].pilot_i = 0;
      fingers[f].pilot_q = 0;
      fingers[f].cross_i = 0;
      fingers[f].cross_q = 0;
      fingers[f].pending_weight_i = 0;
      fingers[f].pending_weight_q = 0;
      fingers[f].data = 0;
      fingers[f].filter_i = 0;
      fingers[f].filter_q = 0;
      fingers[f].weight_i = 0;
      fingers[f].weight_q = 0;
      fingers[f].prev_i = 0;
      fingers[f].prev_q = 0;
      fingers[f].energy = 0;
      fingers[f].locked = 1'b0;
      fingers[f].dll_acc = 0;
      fingers[f].update_count = 0;
      fingers[f].dll_request = 0;
      fingers[f].clear_pending = 1'b0;
    endfunction

    function int weight_part(int filter);
      int ws;
      int t;
      ws = (scale >> 8) & 15;
      t = (2 * filter) >>> ws;
      return clamp((t + 1) >>> 1, -7, 7);
    endfunction

    // one finger for one sample; returns what the combiner sees
    function void finger_sample(int f, int xi, int xq, output finger_event_t ev);
      int step;
      int lt;
      bit was_slewing;
      bit boundary;
      bit ontime;
      int chip;
      int j;
      int cs;
      int sn;
      int ri;
      int rq;
      int yi;
      int yq;
      int wsign;
      int kd;
      int kf;
      int kp;
      int kq;
      int ke;
      int qi;
      int qq;
      int error_f;
      int power;
      int new_energy;
      int li;
      int lq;
      int qxi;
      int qxq;

      ev = '{default: 0};
      was_slewing = slewing(f);

      // step of this sample
      step = 1;
      if (fingers[f].assign_state == ASSIGN_IDLE && fingers[f].distance > 0) step = 0;
      else if (fingers[f].assign_state == ASSIGN_IDLE && fingers[f].distance < 0) step = 2;
      else if (!was_slewing && fingers[f].dll_request != 0 && fingers[f].dll_enable && fingers[f].enable) step = (fingers[f].dll_request > 0) ? 2 : 0;

      // status as of the previous sample
      ev.present = fingers[f].enable && !was_slewing;
      ev.eligible = fingers[f].enable && fingers[f].locked && !was_slewing;

      // slew control
      case (fingers[f].assign_state)
        ASSIGN_FIRST: begin
          fingers[f].distance = fingers[f].offset;
          fingers[f].assign_state = ASSIGN_SECOND;
        end
        ASSIGN_SECOND: begin
          fingers[f].distance = fingers[f].target - fingers[f].distance;
          if (fingers[f].distance >= HALF_MODULUS) fingers[f].distance -= MODULUS;
          else if (fingers[f].distance < -HALF_MODULUS) fingers[f].distance += MODULUS;
          fingers[f].assign_state = ASSIGN_IDLE;
        end
        default: begin
          if (fingers[f].distance > 0) fingers[f].distance--;
          else if (fingers[f].distance < 0) fingers[f].distance++;
        end
      endcase
      fingers[f].dll_request = 0;

      lt = fingers[f].local_time + step;
      if (lt >= MODULUS) lt -= MODULUS;
      fingers[f].local_time = lt;
      fingers[f].offset = wrap_time(tb_time - lt);
      ev.offset = fingers[f].offset;
      ev.combined = ev.eligible && fingers[f].offset < OFFSET_LIMIT;

      boundary = step > 0 && (lt % 8) < step;
      ontime = step > 0 && ((lt + 4) % 8) < step;
      chip = lt / 8;
      j = chip % 64;
      sn = lt / 512;

      if (!fingers[f].enable) return;
      if (fingers[f].clear_pending) clear_finger(f);

      // NCO and rotator
      cs = fingers[f].phase >> 14;
      ri = (xi * rotator_cos(cs) + xq * rotator_sin(cs)) >>> 5;
      rq = (xq * rotator_cos(cs) - xi * rotator_sin(cs)) >>> 5;
      fingers[f].phase = (fingers[f].phase + fingers[f].freq) & 'hFFFFF;

      kd = fingers[f].loop_field & 15;
      kf = (fingers[f].loop_field >> 4) & 15;
      kp = (fingers[f].loop_field >> 8) & 7;
      kq = (fingers[f].loop_field >> 11) & 7;
      ke = (fingers[f].loop_field >> 14) & 7;

      // early minus late, halved (both terms share the sample)
      if (boundary) begin
        despread(ri, rq, short_pn_i(chip), short_pn_q(chip), yi, yq);
        despread(ri, rq, short_pn_i(chip - 1), short_pn_q(chip - 1), li, lq);
        fingers[f].cross_i = ((j == 0) ? 0 : fingers[f].cross_i) + (yi - li) / 2;
        fingers[f].cross_q = ((j == 0) ? 0 : fingers[f].cross_q) + (yq - lq) / 2;
      end

      if (ontime) begin
        despread(ri, rq, short_pn_i(chip), short_pn_q(chip), yi, yq);
        fingers[f].pilot_i = (j == 0) ? yi : fingers[f].pilot_i + yi;
        fingers[f].pilot_q = (j == 0) ? yq : fingers[f].pilot_q + yq;
        wsign = walsh_chip(fingers[f].walsh, j) ? -1 : 1;
        fingers[f].data = ((j == 0) ? 0 : fingers[f].data) + wsign * (yi * fingers[f].weight_i + yq * fingers[f].weight_q);
      end

      // loop results of the last symbol end
      if (fingers[f].update_count > 0) begin
        fingers[f].update_count--;
        if (fingers[f].update_count == 0) begin
          fingers[f].energy = fingers[f].pending_energy;
          fingers[f].locked = fingers[f].pending_lock;
          if (fingers[f].fll_enable) fingers[f].freq = clamp(fingers[f].freq + fingers[f].pending_delta, -32768, 32767);
          if (fingers[f].dll_enable) begin
            fingers[f].dll_acc = fingers[f].pending_dll;
            if (fingers[f].dll_acc >= (1 << (kd + 3))) begin
              fingers[f].dll_request = 1;
              fingers[f].dll_acc = 0;
            end else if (fingers[f].dll_acc <= -(1 << (kd + 3))) begin
              fingers[f].dll_request = -1;
              fingers[f].dll_acc = 0;
            end
          end else begin
            fingers[f].dll_acc = 0;
          end
        end
      end

      // symbol end
      if (ontime && j == 63) begin
        ev.end_of_symbol = 1'b1;
        ev.data = fingers[f].data;
        ev.symbol = sn;

        fingers[f].weight_i = fingers[f].pending_weight_i;
        fingers[f].weight_q = fingers[f].pending_weight_q;
        fingers[f].filter_i += (fingers[f].pilot_i - fingers[f].filter_i) >>> kp;
        fingers[f].filter_q += (fingers[f].pilot_q - fingers[f].filter_q) >>> kp;
        fingers[f].pending_weight_i = weight_part(fingers[f].filter_i);
        fingers[f].pending_weight_q = weight_part(fingers[f].filter_q);

        qi = clamp(fingers[f].pilot_i >>> kq, -31, 31);
        qq = clamp(fingers[f].pilot_q >>> kq, -31, 31);
        qxi = clamp(fingers[f].cross_i >>> kq, -31, 31);
        qxq = clamp(fingers[f].cross_q >>> kq, -31, 31);
        error_f = qq * fingers[f].prev_i - qi * fingers[f].prev_q;
        fingers[f].prev_i = qi;
        fingers[f].prev_q = qq;
        fingers[f].pending_delta = (kf == 0) ? error_f : ((error_f + (1 << (kf - 1))) >>> kf);

        power = qi * qi + qq * qq;
        new_energy = fingers[f].energy + ((power - fingers[f].energy) >>> ke);
        fingers[f].pending_energy = new_energy;
        if (new_energy >= fingers[f].lock_threshold) fingers[f].pending_lock = 1'b1;
        else if (new_energy < (fingers[f].lock_threshold >> 1)) fingers[f].pending_lock = 1'b0;
        else fingers[f].pending_lock = fingers[f].locked;

        fingers[f].pending_dll = fingers[f].dll_acc + qxi * qi + qxq * qq;

        fingers[f].update_count = UPDATE_SAMPLES;
      end
    endfunction

    function int soft_value(int v, bit scramble);
      int ss;
      int u;
      int t;
      ss = scale & 31;
      if (ss > 21) ss = 21;
      u = scramble ? -v : v;
      t = (ss == 0) ? u : ((u + (1 << (ss - 1))) >>> ss);
      return clamp(t, -127, 127);
    endfunction

    function bit is_pc_symbol(int k);
      if (!control[1]) return 1'b0;
      return k == pc_symbol_current || k == pc_symbol_current + 1 || k == pc_symbol_previous || k == pc_symbol_previous + 1;
    endfunction

    // one popped sample: i and q as read, and the cycle of the FIFO read
    function void sample(int xi, int xq, longint cycle);
      bit chip;
      bit symbol;
      bit pcg;
      bit frame;
      bit armed;
      int n;
      int k;
      int p;
      int sum;
      bit had_participant;
      bit any_participant;
      bit done_now;
      int omin;
      bit any_eligible;
      int target;
      int hysteresis;
      int interval;
      finger_event_t ev [4];

      armed = lc_armed;
      time_step(cycle, chip, symbol, pcg, frame);
      n = tb_time >> 9;

      for (int f = 0; f < 4; f++) finger_sample(f, xi, xq, ev[f]);

      // long code and scrambling bits
      if (chip) begin
        if (armed && frame) begin
          lc_state = lc_load_state;
          lc_armed = 1'b0;
        end else begin
          lc_state = lc_step(lc_state);
        end
      end
      if (symbol) lc_history[n & 7] = lc_chip(lc_state, lc_mask);
      if (pcg) begin
        p = pc_position(lc_history[(n - 4) & 7], lc_history[(n - 3) & 7], lc_history[(n - 2) & 7], lc_history[(n - 1) & 7]);
        pc_symbol_previous = pc_symbol_current;
        pc_symbol_current = n + p;
      end

      // power control
      had_participant = participant[0] || participant[1] || participant[2] || participant[3];
      if (symbol && n == pc_symbol_current && control[1]) begin
        for (int f = 0; f < 4; f++) participant[f] = ev[f].combined;
        pc_symbol = n;
        pc_sum = 0;
        pc_done = 1'b0;
        had_participant = 1'b0;
      end
      sum = pc_sum;
      done_now = 1'b0;
      for (int f = 0; f < 4; f++) begin
        if (participant[f] && !ev[f].present) begin
          participant[f] = 1'b0;
        end
        if (participant[f] && ev[f].end_of_symbol && (ev[f].symbol == pc_symbol || ev[f].symbol == pc_symbol + 1)) begin
          sum += ev[f].data;
          if (ev[f].symbol == pc_symbol + 1) begin
            participant[f] = 1'b0;
            done_now = 1'b1;
          end
        end
      end
      pc_sum = sum;
      pc_done = pc_done || done_now;
      any_participant = participant[0] || participant[1] || participant[2] || participant[3];
      if (had_participant && !any_participant && pc_done) begin
        last_decision = (sum < 0) ? 1 : 0;
        decisions++;
        pc_q.push_back('{group: pc_symbol / 24, decision: last_decision, sample: sample_count, cycle: cycle, by_leave: !done_now});
      end

      // deskew buffer
      for (int f = 0; f < 4; f++) begin
        if (ev[f].end_of_symbol && ev[f].combined) deskew[ev[f].symbol & 7] += ev[f].data;
      end

      // slew request of an earlier decision
      if (tracking_count >= 0) begin
        tracking_count++;
        if (tracking_count == 4) begin
          tracking_count = -1;
          if (tracking_decision != 0) begin
            slew_pending = tracking_decision;
            slew_request_cycle = cycle + 1;
            if (tracking_decision > 0) advances++;
            else retards++;
            slew_q.push_back('{advance: tracking_decision > 0, decided: decision_sample});
          end
        end
      end

      // time tracking decision
      interval = (tracking >> 20) & 15;
      if (interval > 9) interval = 9;
      if (symbol && control[2] && (n & ((1 << interval) - 1)) == 0) begin
        target = tracking & 'hFFF;
        hysteresis = (tracking >> 12) & 'hFF;
        any_eligible = 1'b0;
        omin = 0;
        for (int f = 0; f < 4; f++) begin
          if (ev[f].eligible && (!any_eligible || signed_offset(ev[f].offset) < omin)) begin
            omin = signed_offset(ev[f].offset);
            any_eligible = 1'b1;
          end
        end
        tracking_decision = 0;
        if (any_eligible && omin > target + hysteresis) tracking_decision = -1;
        if (any_eligible && omin < target - hysteresis) tracking_decision = 1;
        tracking_count = 0;
        decision_sample = sample_count;
      end

      // read-out of the deskew buffer
      if (symbol) begin
        k = n - DESKEW_SYMBOLS;
        if (k < 0) k += SYMBOLS;
        if (!control[0]) active = 1'b0;
        else if ((k % 384) == 0) active = 1'b1;
        if (active) begin
          sym_q.push_back('{symbol: k, bank: (k / 384) & 1, index: k % 384, value: is_pc_symbol(k) ? 0 : soft_value(deskew[k & 7], lc_history[k & 7]), sample: sample_count});
          if ((k % 384) == 383) frame_q.push_back('{bank: (k / 384) & 1, rates: (control >> 3) & 15, cont: (control >> 7) & 1});
        end
        deskew[k & 7] = 0;
      end

      sample_count++;
    endfunction

  endclass

endpackage
