// Bit-exact reference model of the deinterleaver and the Viterbi decoder.
// It keeps its own image of the DI memory and the state of a continuous
// stream, and returns for each decoded rate the frame packet that the RTL
// sends, header included. The rules it follows are those of the decoder
// chapter of the specification.
package decoder_model_pkg;

  import demod_pkg::*;

  localparam int RATE_FULL = 0;
  localparam int RATE_HALF = 1;
  localparam int RATE_QUARTER = 2;
  localparam int RATE_EIGHTH = 3;

  localparam int GEN0 = 'o753;
  localparam int GEN1 = 'o561;
  localparam int METRIC_MODULUS = 4096;
  localparam int METRIC_PRESET = 1024;
  localparam int SPREAD_BOUND = 1520;
  localparam int TRACE_DEPTH = 32;
  localparam int TRACE_INTERVAL = 12;
  localparam int PATH_STEPS = 64;
  localparam int BUFFER_BITS = 256;

  typedef bit bit_queue_t[$];
  typedef int int_queue_t[$];
  typedef logic [31:0] word_queue_t[$];

  // frame sizes
  function automatic int rate_repeat(int rate);
    return 1 << rate;
  endfunction

  function automatic int rate_info_bits(int rate);
    case (rate)
      RATE_FULL: return 172;
      RATE_HALF: return 80;
      RATE_QUARTER: return 40;
      default: return 16;
    endcase
  endfunction

  function automatic int rate_crc_bits(int rate);
    case (rate)
      RATE_FULL: return 12;
      RATE_HALF: return 8;
      default: return 0;
    endcase
  endfunction

  // Trellis steps of one frame; the same in frame and continuous mode.
  function automatic int rate_steps(int rate);
    return 192 / rate_repeat(rate);
  endfunction

  // interleaver
  function automatic int bit_reverse6(int value);
    int result;
    result = 0;
    for (int i = 0; i < 6; i++) begin
      result = (result << 1) | ((value >> i) & 1);
    end
    return result;
  endfunction

  function automatic int deint_position(int index);
    return 64 * (index % 6) + bit_reverse6(index / 6);
  endfunction

  function automatic int interleave_index(int position);
    return 6 * bit_reverse6(position % 64) + position / 64;
  endfunction

  function automatic int di_address(bit bank, int position);
    return 256 * int'(bank) + position / 2;
  endfunction

  // code
  function automatic bit parity(int value);
    bit result;
    result = 1'b0;
    for (int i = 0; i < 9; i++) begin
      result = result ^ value[i];
    end
    return result;
  endfunction

  function automatic bit_queue_t crc_bits(int rate, bit_queue_t info);
    bit_queue_t result;
    int width;
    int poly;
    int register_value;
    bit feedback;
    width = rate_crc_bits(rate);
    poly = (rate == RATE_FULL) ? 'hF13 : 'h9B;
    register_value = (1 << width) - 1;
    foreach (info[i]) begin
      feedback = info[i] ^ register_value[width - 1];
      register_value = (register_value << 1) & ((1 << width) - 1);
      if (feedback) begin
        register_value = register_value ^ poly;
      end
    end
    for (int i = width - 1; i >= 0; i--) begin
      result.push_back(register_value[i]);
    end
    return result;
  endfunction

  function automatic bit_queue_t frame_bits(int rate, bit_queue_t info);
    bit_queue_t result;
    bit_queue_t crc;
    result = info;
    crc = crc_bits(rate, info);
    foreach (crc[i]) begin
      result.push_back(crc[i]);
    end
    for (int i = 0; i < 8; i++) begin
      result.push_back(1'b0);
    end
    return result;
  endfunction

  function automatic bit_queue_t encode_bits(bit_queue_t bits, ref int state);
    bit_queue_t code;
    int register_value;
    foreach (bits[i]) begin
      register_value = (int'(bits[i]) << 8) | (state & 255);
      code.push_back(parity(register_value & GEN0));
      code.push_back(parity(register_value & GEN1));
      state = register_value >> 1;
    end
    return code;
  endfunction

  function automatic int_queue_t repeat_symbols(int rate, bit_queue_t code, int amplitude);
    int_queue_t result;
    foreach (code[i]) begin
      for (int r = 0; r < rate_repeat(rate); r++) begin
        result.push_back(code[i] ? -amplitude : amplitude);
      end
    end
    return result;
  endfunction

  // metrics
  function automatic int saturate_symbol(int sum, int rate);
    int average;
    average = (rate == RATE_FULL) ? sum : ((sum + (rate_repeat(rate) / 2)) >>> rate);
    if (average > 31) begin
      average = 31;
    end
    if (average < -31) begin
      average = -31;
    end
    return average;
  endfunction

  function automatic int symbol_metric(int symbol, bit code);
    if (!code) begin
      return (symbol < 0) ? -symbol : 0;
    end
    return (symbol > 0) ? symbol : 0;
  endfunction

  function automatic bit symbol_error(int symbol, bit code);
    return (symbol > 0 && code) || (symbol < 0 && !code);
  endfunction

  function automatic bit metric_less(int a, int b);
    return ((a - b) & (METRIC_MODULUS - 1)) >= (METRIC_MODULUS / 2);
  endfunction

  // Metric of the two steps from predecessor p under inputs {u2, u1}.
  function automatic int double_metric(int predecessor, int inputs, int symbol[4]);
    int first;
    int second;
    int middle;
    int result;
    first = ((inputs & 1) << 8) | predecessor;
    middle = first >> 1;
    second = ((inputs >> 1) << 8) | middle;
    result = symbol_metric(symbol[0], parity(first & GEN0));
    result += symbol_metric(symbol[1], parity(first & GEN1));
    result += symbol_metric(symbol[2], parity(second & GEN0));
    result += symbol_metric(symbol[3], parity(second & GEN1));
    return result;
  endfunction

  // packet
  function automatic logic [31:0] frame_info_word(int rate, bit crc_present, bit crc_pass,
                                                  bit bank, bit cont, int bit_count,
                                                  int errors);
    logic [31:0] word;
    word = '0;
    word[1:0] = rate[1:0];
    word[2] = crc_present;
    word[3] = crc_pass;
    word[4] = bank;
    word[5] = cont;
    word[15:8] = bit_count[7:0];
    word[24:16] = errors[8:0];
    return word;
  endfunction

  function automatic bit_queue_t packet_bits(word_queue_t packet);
    bit_queue_t result;
    int count;
    count = int'(packet[1][15:8]);
    for (int i = 0; i < count; i++) begin
      result.push_back(packet[2 + i / 32][31 - (i % 32)]);
    end
    return result;
  endfunction

  class decoder_model;

    logic [15:0] di[512];

    bit stream_open;
    int stream_rate;
    int stream_steps;
    int final_steps;
    int metric[256];
    bit [1:0] decision[PATH_STEPS][256];
    bit bit_buffer[BUFFER_BITS];
    int best_state;

    int last_errors;
    bit last_crc_pass;
    bit_queue_t last_bits;

    function new();
      foreach (di[i]) begin
        di[i] = '0;
      end
      foreach (bit_buffer[i]) begin
        bit_buffer[i] = 1'b0;
      end
      stream_open = 1'b0;
      stream_rate = 0;
      stream_steps = 0;
      final_steps = 0;
      best_state = 0;
    endfunction

    // DI image
    function void di_write(int address, logic [15:0] data);
      di[address] = data;
    endfunction

    function logic [15:0] di_read(int address);
      return di[address];
    endfunction

    function void byte_write(bit bank, int position, logic [7:0] value);
      int address;
      address = di_address(bank, position);
      if (position % 2 == 0) begin
        di[address][7:0] = value;
      end else begin
        di[address][15:8] = value;
      end
    endfunction

    function void symbol_write(bit bank, int index, logic [7:0] value);
      byte_write(bank, deint_position(index), value);
    endfunction

    function void load_frame(bit bank, int_queue_t values);
      foreach (values[p]) begin
        byte_write(bank, p, 8'(values[p]));
      end
    endfunction

    function int soft_symbol(bit bank, int position);
      logic [15:0] word;
      word = di[di_address(bank, position)];
      if (position % 2 == 0) begin
        return int'($signed(word[7:0]));
      end
      return int'($signed(word[15:8]));
    endfunction

    // Averaged, saturated value of code symbol i of the frame in the bank.
    function int code_symbol(bit bank, int rate, int index);
      int sum;
      sum = 0;
      for (int r = 0; r < rate_repeat(rate); r++) begin
        sum += soft_symbol(bank, index * rate_repeat(rate) + r);
      end
      return saturate_symbol(sum, rate);
    endfunction

    // requests
    function int_queue_t decode_rates(logic [3:0] mask, bit cont);
      int_queue_t result;
      for (int rate = 0; rate < 4; rate++) begin
        if (mask[rate] && !(cont && result.size() > 0)) begin
          result.push_back(rate);
        end
      end
      return result;
    endfunction

    function void restart_stream();
      stream_open = 1'b0;
    endfunction

    // trellis
    function void acs_step(int step, int symbol[4]);
      int next[256];
      int predecessor;
      int candidate;
      int chosen;
      int chosen_value;
      for (int state = 0; state < 256; state++) begin
        chosen = 0;
        chosen_value = 0;
        for (int x = 0; x < 4; x++) begin
          predecessor = 4 * (state % 64) + x;
          candidate = (metric[predecessor] + double_metric(predecessor, state / 64, symbol))
                      % METRIC_MODULUS;
          if (x == 0 || metric_less(candidate, chosen_value)) begin
            chosen = x;
            chosen_value = candidate;
          end
        end
        for (int x = 0; x < 4; x++) begin
          predecessor = 4 * (state % 64) + x;
          candidate = (metric[predecessor] + double_metric(predecessor, state / 64, symbol))
                      % METRIC_MODULUS;
          if (((candidate - chosen_value) & (METRIC_MODULUS - 1)) > SPREAD_BOUND) begin
            $error("decoder model: candidate spread above %0d", SPREAD_BOUND);
          end
        end
        next[state] = chosen_value;
        decision[step % PATH_STEPS][state] = 2'(chosen);
      end
      best_state = 0;
      for (int state = 0; state < 256; state++) begin
        metric[state] = next[state];
        if (metric_less(metric[state], metric[best_state])) begin
          best_state = state;
        end
      end
    endfunction

    function void traceback(int step, bit from_zero, bit cont);
      int state;
      int pending;
      int made_final;
      state = from_zero ? 0 : best_state;
      pending = step - final_steps;
      if (from_zero) begin
        made_final = pending;
      end else begin
        made_final = (pending > TRACE_DEPTH) ? pending - TRACE_DEPTH : 0;
      end
      for (int j = step; j > final_steps; j--) begin
        bit_buffer[(2 * j - 1) % BUFFER_BITS] = state[7];
        bit_buffer[(2 * j - 2) % BUFFER_BITS] = state[6];
        state = 4 * (state % 64) + int'(decision[j % PATH_STEPS][state]);
      end
      if (cont && final_steps == 0) begin
        for (int i = 0; i < 8; i++) begin
          bit_buffer[248 + i] = state[i];
        end
      end
      final_steps += made_final;
    endfunction

    // One rate of one request: the packet, header included.
    function word_queue_t decode_rate(int rate, bit bank, bit cont, logic [7:0] tag);
      word_queue_t packet;
      int double_steps;
      int first_step;
      int first_final;
      int symbol[4];
      int step;
      int frame_start_step;
      int state;
      int register_value;
      int y0;
      int y1;
      int bit_count;
      int first_bit;
      int words;
      int info_count;
      int crc_count;
      bit crc_present;
      bit_queue_t info;
      bit_queue_t crc;
      logic [31:0] word;

      double_steps = rate_steps(rate) / 2;

      // start or continue
      if (!cont) begin
        stream_open = 1'b0;
        for (int s = 0; s < 256; s++) begin
          metric[s] = (s == 0) ? 0 : METRIC_PRESET;
        end
        first_step = 0;
        final_steps = 0;
      end else if (!(stream_open && stream_rate == rate)) begin
        stream_open = 1'b1;
        stream_rate = rate;
        for (int s = 0; s < 256; s++) begin
          metric[s] = 0;
        end
        first_step = 0;
        final_steps = 0;
      end else begin
        first_step = stream_steps;
      end
      first_final = final_steps;

      // trellis with window tracebacks
      for (int j = 1; j <= double_steps; j++) begin
        step = first_step + j;
        for (int m = 0; m < 4; m++) begin
          symbol[m] = code_symbol(bank, rate, 4 * (j - 1) + m);
        end
        acs_step(step, symbol);
        if (step % TRACE_INTERVAL == 0) begin
          traceback(step, !cont && j == double_steps, cont);
        end
      end
      if (cont) begin
        stream_steps = first_step + double_steps;
      end

      // post pass
      frame_start_step = 2 * first_step;
      state = 0;
      if (cont) begin
        for (int i = 1; i <= 8; i++) begin
          state = state | (int'(bit_buffer[(frame_start_step - i + BUFFER_BITS) % BUFFER_BITS])
                           << (8 - i));
        end
      end
      last_errors = 0;
      for (int i = 0; i < 2 * double_steps; i++) begin
        register_value = (int'(bit_buffer[(frame_start_step + i) % BUFFER_BITS]) << 8) | state;
        state = register_value >> 1;
        y0 = code_symbol(bank, rate, 2 * i);
        y1 = code_symbol(bank, rate, 2 * i + 1);
        last_errors += int'(symbol_error(y0, parity(register_value & GEN0)));
        last_errors += int'(symbol_error(y1, parity(register_value & GEN1)));
      end

      // bits and CRC
      crc_present = !cont && rate_crc_bits(rate) > 0;
      last_crc_pass = 1'b0;
      last_bits.delete();
      if (cont) begin
        first_bit = 2 * first_final;
        bit_count = 2 * (final_steps - first_final);
      end else begin
        first_bit = 0;
        info_count = rate_info_bits(rate);
        crc_count = rate_crc_bits(rate);
        bit_count = info_count + crc_count;
      end
      for (int i = 0; i < bit_count; i++) begin
        last_bits.push_back(bit_buffer[(first_bit + i) % BUFFER_BITS]);
      end
      if (crc_present) begin
        for (int i = 0; i < info_count; i++) begin
          info.push_back(last_bits[i]);
        end
        crc = crc_bits(rate, info);
        last_crc_pass = 1'b1;
        for (int i = 0; i < crc_count; i++) begin
          if (crc[i] != last_bits[info_count + i]) begin
            last_crc_pass = 1'b0;
          end
        end
      end

      // packet
      words = (bit_count + 31) / 32;
      packet.push_back(result_header(TYPE_FRAME, 10'(1 + words), {5'b0, tag}));
      packet.push_back(frame_info_word(rate, crc_present, last_crc_pass, bank, cont, bit_count,
                                       last_errors));
      for (int w = 0; w < words; w++) begin
        word = '0;
        for (int i = 0; i < 32; i++) begin
          if (32 * w + i < bit_count) begin
            word[31 - i] = last_bits[32 * w + i];
          end
        end
        packet.push_back(word);
      end
      return packet;
    endfunction

  endclass

endpackage
