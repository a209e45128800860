// Frames for the decoder, built on the transmitter's side from the decoder
// chapter (CRC, K=9 encoder, repeats, interleaver) without the decoder
// model, and the decoder model for everything that depends on noise.

decoder_model_pkg::decoder_model dec_model;

localparam int FULL = 0;
localparam int HALF = 1;
localparam int QUARTER = 2;
localparam int EIGHTH = 3;

function automatic int repeat_count(input int rate);
  return 1 << rate;
endfunction

function automatic int info_count(input int rate);
  case (rate)
    FULL: return 172;
    HALF: return 80;
    QUARTER: return 40;
    default: return 16;
  endcase
endfunction

function automatic int crc_count(input int rate);
  return (rate == FULL) ? 12 : (rate == HALF) ? 8 : 0;
endfunction

// Frame quality indicator, register preset to ones, bits sent msb first.
function automatic void add_crc(input int rate, ref bit bits[$]);
  int width;
  int poly;
  int r;
  bit f;
  width = crc_count(rate);
  if (width == 0)
    return;
  poly = (rate == FULL) ? 'hF13 : 'h9B;
  r = (1 << width) - 1;
  for (int k = 0; k < info_count(rate); k++) begin
    f = bits[k] ^ r[width - 1];
    r = (r << 1) & ((1 << width) - 1);
    if (f)
      r ^= poly;
  end
  for (int k = width - 1; k >= 0; k--)
    bits.push_back(r[k]);
endfunction

// Code symbols c0, c1 of each bit, generators 753 and 561 (octal).
function automatic void convolve(input bit bits[$], ref int state, ref bit code[$]);
  int window;
  foreach (bits[k]) begin
    window = (int'(bits[k]) << 8) | state;
    code.push_back(^(window & 'o753));
    code.push_back(^(window & 'o561));
    state = window >> 1;
  end
endfunction

// Soft value of every deinterleaved position 0 to 383: code symbol i fills
// positions i*R to i*R+R-1, +amplitude for a 0.
function automatic void spread_code(input int rate, input bit code[$], input int amplitude, ref int level[384]);
  for (int p = 0; p < 384; p++)
    level[p] = code[p / repeat_count(rate)] ? -amplitude : amplitude;
endfunction

function automatic int six_bit_reverse(input int value);
  int result;
  result = 0;
  for (int k = 0; k < 6; k++)
    result |= ((value >> k) & 1) << (5 - k);
  return result;
endfunction

// Deinterleaved position of transmission index i.
function automatic int position_of(input int index);
  return 64 * (index % 6) + six_bit_reverse(index / 6);
endfunction

function automatic int clamp_soft(input int value);
  return (value > 127) ? 127 : (value < -128) ? -128 : value;
endfunction

// A frame-mode frame: information bits, CRC, tail; its code and soft values.
function automatic void build_frame(input int rate, input int amplitude, ref bit bits[$], ref int level[384]);
  bit code[$];
  int state;
  bits.delete();
  for (int k = 0; k < info_count(rate); k++)
    bits.push_back($urandom_range(1));
  add_crc(rate, bits);
  for (int k = 0; k < 8; k++)
    bits.push_back(0);
  state = 0;
  convolve(bits, state, code);
  spread_code(rate, code, amplitude, level);
endfunction

function automatic void add_noise(ref int level[384], input real sigma);
  for (int p = 0; p < 384; p++)
    level[p] = clamp_soft(level[p] + int'(sigma * gauss()));
endfunction

// DI words of a bank from soft values, written by command and mirrored
// into the decoder model.
function automatic void load_bank(input bit bank, input int level[384]);
  bit [15:0] words[$];
  bit [15:0] w;
  for (int k = 0; k < 192; k++) begin
    w = {8'(level[2 * k + 1]), 8'(level[2 * k])};
    words.push_back(w);
    dec_model.di_write(256 * bank + k, w);
  end
  di_write(256 * bank, words);
endfunction

// Expected frame packet of a frame-mode decode that corrects everything:
// the bits sent, CRC passing where there is one, and the symbol errors
// that the caller put in.
function automatic void expect_clean_frame(input int rate, input bit bank, input int tag, input bit bits[$],
                                           input string what, input int symbol_errors = 0);
  exp_packet e;
  int count;
  bit [31:0] word;
  e = new();
  count = info_count(rate) + crc_count(rate);
  e.packet_type = TYPE_FRAME;
  e.tag = tag;
  e.length = 1 + (count + 31) / 32;
  e.read_id = -1;
  e.what = what;
  word = '0;
  word[1:0] = rate[1:0];
  word[2] = (crc_count(rate) > 0);
  word[3] = (crc_count(rate) > 0);
  word[4] = bank;
  word[15:8] = count[7:0];
  word[24:16] = symbol_errors[8:0];
  e.words.push_back(word);
  e.masks.push_back('1);
  for (int w = 0; w < (count + 31) / 32; w++) begin
    word = '0;
    for (int k = 0; k < 32; k++)
      if (32 * w + k < count)
        word[31 - k] = bits[32 * w + k];
    e.words.push_back(word);
    e.masks.push_back('1);
  end
  exp_frames.push_back(e);
endfunction

// Expected packets from the decoder model for a request.
function automatic void expect_model_frames(input bit [3:0] mask, input bit bank, input bit cont, input int tag,
                                            input string what);
  decoder_model_pkg::int_queue_t rates;
  decoder_model_pkg::word_queue_t packet;
  exp_packet e;
  rates = dec_model.decode_rates(mask, cont);
  foreach (rates[r]) begin
    packet = dec_model.decode_rate(rates[r], bank, cont, 8'(tag));
    e = new();
    e.packet_type = TYPE_FRAME;
    e.tag = int'(packet[0][13:1]);
    e.length = int'(packet[0][23:14]);
    e.read_id = -1;
    e.what = $sformatf("%s, rate %0d", what, rates[r]);
    for (int k = 1; k < packet.size(); k++) begin
      e.words.push_back(packet[k]);
      e.masks.push_back('1);
    end
    exp_frames.push_back(e);
  end
endfunction

function automatic void decode_command(input bit [3:0] mask, input bit bank, input bit cont, input int tag,
                                       input int mark = 0);
  reg_write(DEC_CMD, {15'd0, 8'(tag), 2'b00, cont, bank, mask}, mark);
endfunction

// Waits until the frames expected so far have arrived, with a bound.
task automatic wait_frames(input int left, input string what, input int limit = 200000);
  int waited;
  waited = 0;
  while (exp_frames.size() > left) begin
    @(tick);
    waited++;
    if (waited > limit) begin
      fail($sformatf("%s: %0d frame packets missing after %0d cycles", what, exp_frames.size() - left, limit));
      exp_frames.delete();
      return;
    end
  end
endtask

// The model must agree with the transmitter on a noiseless frame, or its
// answers for noisy frames mean nothing.
function automatic void check_model_clean(input int rate, input bit bank, input int tag, input bit bits[$],
                                          input int symbol_errors);
  decoder_model_pkg::word_queue_t packet;
  exp_packet e;
  packet = dec_model.decode_rate(rate, bank, 0, 8'(tag));
  expect_clean_frame(rate, bank, tag, bits, "model", symbol_errors);
  e = exp_frames.pop_back();
  if (packet.size() != e.words.size() + 1) begin
    fail($sformatf("decoder model gives %0d words for a clean rate %0d frame, expected %0d", packet.size(), rate,
                   e.words.size() + 1));
    return;
  end
  for (int k = 0; k < e.words.size(); k++)
    if (packet[k + 1] !== e.words[k])
      fail($sformatf("decoder model word %0d is %08h for a clean rate %0d frame, expected %08h", k, packet[k + 1],
                     rate, e.words[k]));
endfunction

// Continuous stream: bits, and the code symbols of every step.
bit stream_bits[$];
bit stream_code[$];

function automatic void build_stream(input int rate, input int frames);
  int state;
  stream_bits.delete();
  stream_code.delete();
  for (int k = 0; k < frames * (192 / repeat_count(rate)); k++)
    stream_bits.push_back($urandom_range(1));
  state = 0;
  convolve(stream_bits, state, stream_code);
endfunction

// Soft values of frame j (from 1) of the stream.
function automatic void stream_frame(input int rate, input int j, input int amplitude, ref int level[384]);
  bit code[$];
  int length;
  length = 192 / repeat_count(rate);
  for (int k = 2 * (j - 1) * length; k < 2 * j * length; k++)
    code.push_back(stream_code[k]);
  spread_code(rate, code, amplitude, level);
endfunction

// Packet of frame j of a noiseless stream: the bits final after it.
function automatic void expect_stream_frame(input int rate, input bit bank, input int j, input int tag,
                                            input string what);
  exp_packet e;
  int length;
  int first;
  int last;
  int count;
  bit [31:0] word;
  length = 192 / repeat_count(rate);
  first = ((j - 1) * length - 64 > 0) ? (j - 1) * length - 64 : 0;
  last = j * length - 65;
  count = (last >= first) ? last - first + 1 : 0;
  e = new();
  e.packet_type = TYPE_FRAME;
  e.tag = tag;
  e.length = 1 + (count + 31) / 32;
  e.read_id = -1;
  e.what = what;
  word = '0;
  word[1:0] = rate[1:0];
  word[4] = bank;
  word[5] = 1'b1;
  word[15:8] = count[7:0];
  e.words.push_back(word);
  e.masks.push_back('1);
  for (int w = 0; w < (count + 31) / 32; w++) begin
    word = '0;
    for (int k = 0; k < 32; k++)
      if (32 * w + k < count)
        word[31 - k] = stream_bits[first + 32 * w + k];
    e.words.push_back(word);
    e.masks.push_back('1);
  end
  exp_frames.push_back(e);
endfunction
