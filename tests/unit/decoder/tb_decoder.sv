// Decoder unit testbench. Drives the decoder's ports as the command port and
// the combiner do, and checks every frame packet word for word against the
// reference model: noiseless and noisy frames at every rate, known error
// patterns, continuous streams, back-to-back requests, DI accesses, and the
// marginal decode cost in cycles per bit.
`timescale 1ns / 1ps

module tb_decoder;

  import demod_pkg::*;
  import decoder_model_pkg::*;

  localparam logic [7:0] DEC_CTRL = 8'h70;
  localparam logic [7:0] DEC_CMD = 8'h71;
  localparam logic [7:0] DEC_STATUS = 8'h72;
  localparam logic [7:0] DEC_OVERRUN = 8'h73;
  localparam logic [7:0] DEC_PACKETS = 8'h74;
  localparam logic [7:0] DEC_FRAME_TAG = 8'h75;
  localparam logic [7:0] DEC_STREAM = 8'h76;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.23855 clk = ~clk;

  // decoder ports
  logic        reg_wr_en = 1'b0;
  logic        reg_rd_en = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [30:0] reg_wdata = '0;
  logic [30:0] reg_rdata;
  logic        sym_valid = 1'b0;
  logic        sym_bank = 1'b0;
  logic [8:0]  sym_index = '0;
  logic [7:0]  sym_soft = '0;
  logic        frame_start = 1'b0;
  logic        frame_bank = 1'b0;
  logic [3:0]  frame_rates = '0;
  logic        frame_cont = 1'b0;
  logic        di_req = 1'b0;
  logic        di_we = 1'b0;
  logic [8:0]  di_addr = '0;
  logic [15:0] di_wdata = '0;
  logic        di_gnt;
  logic        di_rvalid;
  logic [15:0] di_rdata;
  logic        frm_valid;
  logic        frm_ready = 1'b1;
  logic [31:0] frm_data;
  logic        frm_last;
  logic        busy;

  decoder u_dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_en     (1'b0),
    .scan_mode   (1'b0),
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
    .di_req      (di_req),
    .di_we       (di_we),
    .di_addr     (di_addr),
    .di_wdata    (di_wdata),
    .di_gnt      (di_gnt),
    .di_rvalid   (di_rvalid),
    .di_rdata    (di_rdata),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frm_data    (frm_data),
    .frm_last    (frm_last),
    .busy        (busy)
  );

  decoder_model model;
  int           expected_packets = 0;
  int           expected_crc_failures = 0;
  int           checks = 0;
  int           failures = 0;
  longint       cycle = 0;
  bit           backpressure = 1'b0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("ERROR at cycle %0d: %s", cycle, what);
    end
  endtask

  // Signals change 1 ns after the rising edge and are sampled on the falling one.
  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // result stream
  logic [31:0] rx_words[$];
  longint      rx_header_cycles[$];
  int          rx_packets = 0;
  int          rx_left = 0;

  always @(negedge clk) begin
    if (rst_n && frm_valid && frm_ready) begin
      rx_words.push_back(frm_data);
      if (rx_left == 0) begin
        rx_header_cycles.push_back(cycle);
        rx_left = int'(frm_data[23:14]);
        if (frm_data[31:28] != RES_SYNC || frm_data[27:24] != TYPE_FRAME || !(^frm_data)) begin
          failures++;
          $display("ERROR at cycle %0d: bad frame header %h", cycle, frm_data);
        end
        if (frm_last) begin
          failures++;
          $display("ERROR at cycle %0d: frm_last on a header", cycle);
        end
      end else begin
        rx_left--;
        if (frm_last != (rx_left == 0)) begin
          failures++;
          $display("ERROR at cycle %0d: frm_last is %0d with %0d words left", cycle, frm_last, rx_left);
        end
        if (rx_left == 0) begin
          rx_packets++;
        end
      end
    end
  end

  always @(posedge clk) begin
    #1;
    frm_ready <= backpressure ? ($urandom_range(0, 3) != 0) : 1'b1;
  end

  // Valid and data hold while ready is low.
  logic [31:0] held_data;
  logic        held_valid = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      if (held_valid && !(frm_valid && frm_data == held_data)) begin
        failures++;
        $display("ERROR at cycle %0d: frame word changed while not taken", cycle);
      end
      held_valid <= frm_valid & ~frm_ready;
      held_data <= frm_data;
    end
  end

  // register bus
  longint last_write_cycle;

  task automatic reg_write(input logic [7:0] address, input logic [30:0] data);
    reg_wr_en <= 1'b1;
    reg_addr <= address;
    reg_wdata <= data;
    last_write_cycle = cycle;
    next_cycle();
    reg_wr_en <= 1'b0;
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [30:0] data);
    reg_rd_en <= 1'b1;
    reg_addr <= address;
    next_cycle();
    reg_rd_en <= 1'b0;
    data = reg_rdata;
    next_cycle();
  endtask

  // DI accesses as the command port makes them
  task automatic di_write_words(input int first, input logic [15:0] words[$]);
    int i;
    i = 0;
    while (i < words.size()) begin
      di_req <= 1'b1;
      di_we <= 1'b1;
      di_addr <= 9'(first + i);
      di_wdata <= words[i];
      @(negedge clk);
      if (di_gnt) begin
        model.di_write(first + i, words[i]);
        i++;
      end
      next_cycle();
    end
    di_req <= 1'b0;
    di_we <= 1'b0;
  endtask

  task automatic di_read_words(input int first, input int count, output logic [15:0] words[$]);
    int issued;
    int returned;
    int wait_cycles;
    words.delete();
    issued = 0;
    returned = 0;
    wait_cycles = 0;
    while (returned < count && wait_cycles < 4000) begin
      di_req <= (issued < count);
      di_we <= 1'b0;
      di_addr <= 9'(first + issued);
      @(negedge clk);
      if (di_rvalid) begin
        words.push_back(di_rdata);
        returned++;
      end
      if (di_req && di_gnt) begin
        issued++;
      end
      wait_cycles++;
      next_cycle();
    end
    di_req <= 1'b0;
  endtask

  task automatic symbol_write(input bit bank, input int index, input int value);
    sym_valid <= 1'b1;
    sym_bank <= bank;
    sym_index <= 9'(index);
    sym_soft <= 8'(value);
    model.symbol_write(bank, index, 8'(value));
    next_cycle();
    sym_valid <= 1'b0;
    next_cycle();
    next_cycle();
  endtask

  // frames
  function automatic int clip(input int value);
    if (value > 127) begin
      return 127;
    end
    if (value < -128) begin
      return -128;
    end
    return value;
  endfunction

  function automatic int noise(input int spread);
    int sum;
    sum = 0;
    for (int i = 0; i < 4; i++) begin
      sum += $urandom_range(0, 2 * spread) - spread;
    end
    return sum / 2;
  endfunction

  function automatic int_queue_t noisy_symbols(input int rate, input bit_queue_t code,
                                               input int amplitude, input int spread);
    int_queue_t values;
    values = repeat_symbols(rate, code, amplitude);
    foreach (values[i]) begin
      values[i] = clip(values[i] + noise(spread));
    end
    return values;
  endfunction

  function automatic bit_queue_t random_bits(input int count);
    bit_queue_t bits;
    for (int i = 0; i < count; i++) begin
      bits.push_back(1'($urandom_range(0, 1)));
    end
    return bits;
  endfunction

  task automatic load_bank(input bit bank, input int_queue_t values);
    logic [15:0] words[$];
    for (int w = 0; w < 192; w++) begin
      words.push_back({8'(values[2 * w + 1]), 8'(values[2 * w])});
    end
    di_write_words(256 * int'(bank), words);
  endtask

  task automatic load_bank_by_symbols(input bit bank, input int_queue_t values);
    int position;
    for (int index = 0; index < 384; index++) begin
      position = deint_position(index);
      symbol_write(bank, index, values[position]);
    end
  endtask

  // Waits for count more packets, then compares them with the expected words.
  task automatic expect_packets(input int count, input logic [31:0] expected[$], input string what);
    int target;
    int waited;
    target = rx_packets + count;
    waited = 0;
    while (rx_packets < target && waited < 200000) begin
      next_cycle();
      waited++;
    end
    check(rx_packets >= target, $sformatf("%s: %0d packets missing", what, target - rx_packets));
    check(rx_words.size() == expected.size(),
          $sformatf("%s: %0d words received, %0d expected", what, rx_words.size(), expected.size()));
    for (int i = 0; i < expected.size() && i < rx_words.size(); i++) begin
      if (rx_words[i] !== expected[i]) begin
        check(1'b0, $sformatf("%s: word %0d is %h, model %h", what, i, rx_words[i], expected[i]));
        break;
      end
    end
    rx_words.delete();
  endtask

  // One request by DEC_CMD and its packets from the model.
  task automatic decode(input logic [3:0] rates, input bit bank, input bit cont, input logic [7:0] tag,
                        input string what);
    int_queue_t order;
    logic [31:0] expected[$];
    word_queue_t packet;
    order = model.decode_rates(rates, cont);
    foreach (order[i]) begin
      packet = model.decode_rate(order[i], bank, cont, tag);
      expected_packets++;
      if (packet[1][2] && !packet[1][3]) begin
        expected_crc_failures++;
      end
      foreach (packet[w]) begin
        expected.push_back(packet[w]);
      end
    end
    reg_write(DEC_CMD, {15'd0, tag, 2'b00, cont, bank, rates});
    expect_packets(order.size(), expected, what);
  endtask

  // tests
  task automatic test_registers();
    logic [30:0] value;
    reg_read(DEC_CTRL, value);
    check(value == 31'd0, "DEC_CTRL reset value");
    reg_read(DEC_STATUS, value);
    check(value == 31'd0, "DEC_STATUS reset value");
    reg_write(DEC_FRAME_TAG, 31'h1A5);
    reg_read(DEC_FRAME_TAG, value);
    check(value == 31'hA5, $sformatf("DEC_FRAME_TAG reads %h", value));
    reg_write(DEC_CMD, 31'h7F_0000);
    reg_read(DEC_CMD, value);
    check(value == 31'd0 && !busy, "DEC_CMD with no rate starts nothing");
    reg_write(DEC_CMD, 31'h7FFF_A5F0);
    reg_read(DEC_CMD, value);
    check(value == 31'h0000_A530 && !busy, $sformatf("DEC_CMD reserved bits read %h", value));
    reg_read(8'h77, value);
    check(value == 31'd0, "reserved address reads zero");
    reg_read(8'h10, value);
    check(value == 31'd0, "other unit's address reads zero");
  endtask

  task automatic test_di_port();
    logic [15:0] words[$];
    logic [15:0] back[$];
    int first;
    for (int run = 0; run < 4; run++) begin
      first = (run == 3) ? 500 : $urandom_range(0, 470);
      words.delete();
      for (int i = 0; i < 12; i++) begin
        words.push_back(16'($urandom()));
      end
      di_write_words(first, words);
      di_read_words(first, 12, back);
      check(back.size() == 12, "DI read returned every word");
      foreach (back[i]) begin
        check(back[i] == words[i], $sformatf("DI word %0d reads %h, wrote %h", first + i, back[i], words[i]));
      end
    end

    // A combiner symbol and a command write to the same word in one cycle:
    // the command write lands last.
    sym_valid <= 1'b1;
    sym_bank <= 1'b1;
    sym_index <= 9'd7;
    sym_soft <= 8'h5A;
    di_req <= 1'b1;
    di_we <= 1'b1;
    di_addr <= 9'(256 + deint_position(7) / 2);
    di_wdata <= 16'hBEEF;
    @(negedge clk);
    check(di_gnt == 1'b1, "DI grant while port A is free");
    next_cycle();
    sym_valid <= 1'b0;
    di_req <= 1'b0;
    di_we <= 1'b0;
    model.symbol_write(1'b1, 7, 8'h5A);
    model.di_write(256 + deint_position(7) / 2, 16'hBEEF);
    di_read_words(256 + deint_position(7) / 2, 1, back);
    check(back.size() == 1 && back[0] == 16'hBEEF, "command write to the same word lands after the combiner's");

    // combiner symbols keep the other byte
    symbol_write(1'b1, 1, 8'h11);
    symbol_write(1'b1, 7, -8'sd3);
    di_read_words(256 + deint_position(7) / 2, 1, back);
    check(back.size() == 1 && back[0] == model.di_read(256 + deint_position(7) / 2),
          $sformatf("byte write through the mask, word %h", back.size() > 0 ? back[0] : 16'h0));
  endtask

  task automatic test_noiseless();
    bit_queue_t info;
    bit_queue_t bits;
    bit_queue_t code;
    bit_queue_t decoded;
    int_queue_t values;
    int state;
    for (int rate = 0; rate < 4; rate++) begin
      info = random_bits(rate_info_bits(rate));
      bits = frame_bits(rate, info);
      state = 0;
      code = encode_bits(bits, state);
      values = repeat_symbols(rate, code, 127);
      if (rate == 0) begin
        load_bank_by_symbols(1'b0, values);
      end else begin
        load_bank(1'(rate), values);
      end
      decode(4'(1 << rate), 1'(rate), 1'b0, 8'(16 + rate), $sformatf("noiseless rate %0d", rate));
      decoded = model.last_bits;
      check(model.last_errors == 0, $sformatf("noiseless rate %0d: %0d symbol errors", rate, model.last_errors));
      check(model.last_crc_pass == (rate < 2), $sformatf("noiseless rate %0d: CRC flag", rate));
      for (int i = 0; i < decoded.size(); i++) begin
        if (decoded[i] != bits[i]) begin
          check(1'b0, $sformatf("noiseless rate %0d: bit %0d differs from the sent bit", rate, i));
          break;
        end
      end
      check(decoded.size() == rate_info_bits(rate) + rate_crc_bits(rate),
            $sformatf("noiseless rate %0d: %0d bits", rate, decoded.size()));
    end
  endtask

  task automatic test_noisy(input int frames);
    bit_queue_t code;
    int_queue_t values;
    int state;
    int spread;
    logic [30:0] value;
    reg_write(DEC_PACKETS, 31'd0);
    expected_packets = 0;
    expected_crc_failures = 0;
    for (int rate = 0; rate < 4; rate++) begin
      for (int f = 0; f < frames; f++) begin
        state = 0;
        code = encode_bits(frame_bits(rate, random_bits(rate_info_bits(rate))), state);
        spread = 20 + 25 * (f % 4) + 10 * rate;
        values = noisy_symbols(rate, code, 24, spread);
        load_bank(1'(f), values);
        decode(4'(1 << rate), 1'(f), 1'b0, 8'(f), $sformatf("noisy rate %0d frame %0d", rate, f));
      end
    end
    // every rate of one bank in one request, full rate first
    state = 0;
    code = encode_bits(frame_bits(0, random_bits(172)), state);
    values = noisy_symbols(0, code, 30, 40);
    load_bank(1'b1, values);
    decode(4'b1111, 1'b1, 1'b0, 8'd99, "four rates of one frame");
    reg_read(DEC_PACKETS, value);
    check(value[15:0] == 16'(expected_packets) && value[30:16] == 15'(expected_crc_failures),
          $sformatf("DEC_PACKETS %h, model %0d packets and %0d CRC failures", value, expected_packets,
                    expected_crc_failures));
    $display("noisy frames: %0d packets, %0d CRC failures", expected_packets, expected_crc_failures);
  endtask

  task automatic test_error_pattern();
    bit_queue_t code;
    int_queue_t values;
    int state;
    int flipped;
    int repeats;
    for (int rate = 0; rate < 4; rate++) begin
      state = 0;
      code = encode_bits(frame_bits(rate, random_bits(rate_info_bits(rate))), state);
      values = repeat_symbols(rate, code, 60);
      repeats = rate_repeat(rate);
      flipped = 0;
      // Every 23rd code symbol flipped in all its repeats counts; every 13th
      // flipped in half of its repeats averages to zero and does not.
      for (int symbol = 5; symbol < 2 * rate_steps(rate); symbol += 23) begin
        for (int r = 0; r < repeats; r++) begin
          values[symbol * repeats + r] = -values[symbol * repeats + r];
        end
        flipped++;
      end
      if (repeats > 1) begin
        for (int symbol = 3; symbol < 2 * rate_steps(rate); symbol += 13) begin
          if ((symbol - 5) % 23 != 0) begin
            for (int r = 0; r < repeats / 2; r++) begin
              values[symbol * repeats + r] = -values[symbol * repeats + r];
            end
          end
        end
      end
      load_bank(1'b0, values);
      decode(4'(1 << rate), 1'b0, 1'b0, 8'(40 + rate), $sformatf("error pattern rate %0d", rate));
      check(model.last_errors == flipped,
            $sformatf("error pattern rate %0d: %0d symbol errors, %0d flipped", rate, model.last_errors, flipped));
    end
  endtask

  // Symbols of -1, 0 and +1 make many candidates equal, so the decoded bits
  // depend on the tie rules of the ACS and of the best-state search.
  function automatic int_queue_t coarse_symbols(input int rate, input bit_queue_t code);
    int_queue_t values;
    int draw;
    values = repeat_symbols(rate, code, 1);
    foreach (values[i]) begin
      draw = $urandom_range(0, 9);
      if (draw < 3) begin
        values[i] = 0;
      end else if (draw < 5) begin
        values[i] = -values[i];
      end
    end
    return values;
  endfunction

  task automatic test_ties();
    bit_queue_t code;
    int state;
    for (int rate = 0; rate < 4; rate++) begin
      for (int f = 0; f < 3; f++) begin
        state = 0;
        code = encode_bits(frame_bits(rate, random_bits(rate_info_bits(rate))), state);
        load_bank(1'(f), coarse_symbols(rate, code));
        decode(4'(1 << rate), 1'(f), 1'b0, 8'(48 + f), $sformatf("coarse rate %0d frame %0d", rate, f));
      end
    end
    reg_write(DEC_STREAM, 31'd1);
    model.restart_stream();
    state = 0;
    for (int f = 0; f < 5; f++) begin
      code = encode_bits(random_bits(rate_steps(2)), state);
      load_bank(1'(f), (f == 0) ? repeat_symbols(2, code, 0) : coarse_symbols(2, code));
      decode(4'b0100, 1'(f), 1'b1, 8'(56 + f), $sformatf("coarse continuous frame %0d", f));
    end
    reg_write(DEC_STREAM, 31'd1);
    model.restart_stream();
  endtask

  task automatic test_continuous(input int frames);
    bit_queue_t sent;
    bit_queue_t frame;
    bit_queue_t code;
    bit_queue_t received;
    bit_queue_t packet_bits_now;
    int_queue_t values;
    int state;
    int mismatches;
    for (int rate = 0; rate < 4; rate++) begin
      sent.delete();
      received.delete();
      state = $urandom_range(0, 255);
      for (int f = 0; f < frames; f++) begin
        frame = random_bits(rate_steps(rate));
        foreach (frame[i]) begin
          sent.push_back(frame[i]);
        end
        code = encode_bits(frame, state);
        values = noisy_symbols(rate, code, 30, 30);
        load_bank(1'(f), values);
        decode(4'(1 << rate) | ((rate < 3) ? 4'b1000 : 4'b0000), 1'(f), 1'b1, 8'(64 + f),
               $sformatf("continuous rate %0d frame %0d", rate, f));
        packet_bits_now = model.last_bits;
        foreach (packet_bits_now[i]) begin
          received.push_back(packet_bits_now[i]);
        end
      end
      mismatches = 0;
      foreach (received[i]) begin
        if (received[i] != sent[i]) begin
          mismatches++;
        end
      end
      check(received.size() == frames * rate_steps(rate) - 64,
            $sformatf("continuous rate %0d: %0d bits for %0d frames", rate, received.size(), frames));
      check(mismatches == 0, $sformatf("continuous rate %0d: %0d bits differ from the sent stream", rate, mismatches));
    end

    // A restart starts a new stream at the same rate.
    reg_write(DEC_STREAM, 31'd1);
    model.restart_stream();
    state = 0;
    code = encode_bits(random_bits(rate_steps(1)), state);
    load_bank(1'b0, noisy_symbols(1, code, 30, 30));
    decode(4'b0010, 1'b0, 1'b1, 8'd80, "continuous after restart");
    check(model.last_bits.size() == 32, "a new stream's first half-rate packet carries 32 bits");
  endtask

  task automatic test_back_to_back();
    bit_queue_t code;
    int_queue_t values;
    int state;
    int_queue_t order;
    word_queue_t packet;
    logic [31:0] expected[$];
    logic [30:0] value;

    state = 0;
    code = encode_bits(frame_bits(2, random_bits(40)), state);
    load_bank(1'b0, noisy_symbols(2, code, 30, 50));
    state = 0;
    code = encode_bits(frame_bits(1, random_bits(80)), state);
    load_bank(1'b1, noisy_symbols(1, code, 30, 50));
    reg_write(DEC_OVERRUN, 31'd0);
    reg_write(DEC_PACKETS, 31'd0);

    // three requests in a row: one runs, one waits, one is dropped
    expected.delete();
    packet = model.decode_rate(2, 1'b0, 1'b0, 8'd1);
    foreach (packet[w]) expected.push_back(packet[w]);
    packet = model.decode_rate(1, 1'b1, 1'b0, 8'd2);
    foreach (packet[w]) expected.push_back(packet[w]);
    reg_write(DEC_CMD, {15'd0, 8'd1, 2'b00, 1'b0, 1'b0, 4'b0100});
    reg_write(DEC_CMD, {15'd0, 8'd2, 2'b00, 1'b0, 1'b1, 4'b0010});
    reg_write(DEC_CMD, {15'd0, 8'd3, 2'b00, 1'b0, 1'b0, 4'b1000});
    reg_read(DEC_STATUS, value);
    check(value[1:0] == 2'b11, $sformatf("DEC_STATUS %h shows a running and a pending decode", value));
    check(busy, "busy while decoding");
    expect_packets(2, expected, "back-to-back commands");
    reg_read(DEC_OVERRUN, value);
    check(value == 31'd1, $sformatf("DEC_OVERRUN is %0d", value));
    reg_read(DEC_PACKETS, value);
    check(value[15:0] == 16'd2, $sformatf("DEC_PACKETS counts %0d", value[15:0]));

    // frame_start from the combiner: all four rates, tag from DEC_FRAME_TAG
    backpressure = 1'b1;
    reg_write(DEC_CTRL, 31'd1);
    reg_write(DEC_FRAME_TAG, 31'd200);
    expected.delete();
    order = model.decode_rates(4'b1111, 1'b0);
    foreach (order[i]) begin
      packet = model.decode_rate(order[i], 1'b1, 1'b0, 8'd200);
      foreach (packet[w]) expected.push_back(packet[w]);
    end
    frame_start <= 1'b1;
    frame_bank <= 1'b1;
    frame_rates <= 4'b1111;
    frame_cont <= 1'b0;
    next_cycle();
    frame_start <= 1'b0;
    // a command in the next cycle waits behind it
    packet = model.decode_rate(2, 1'b0, 1'b0, 8'd7);
    foreach (packet[w]) expected.push_back(packet[w]);
    reg_write(DEC_CMD, {15'd0, 8'd7, 2'b00, 1'b0, 1'b0, 4'b0100});
    expect_packets(5, expected, "frame_start with four rates, then a command");
    backpressure = 1'b0;
    reg_read(DEC_FRAME_TAG, value);
    check(value == 31'd201, $sformatf("DEC_FRAME_TAG advanced to %0d", value));
    reg_write(DEC_CTRL, 31'd0);
    repeat (4) next_cycle();
    check(!busy, "idle after the last packet");
  endtask

  task automatic test_throughput();
    bit_queue_t code;
    int state;
    longint latency [2];
    real figure;
    for (int rate = 0; rate < 2; rate++) begin
      state = 0;
      code = encode_bits(frame_bits(rate, random_bits(rate_info_bits(rate))), state);
      load_bank(1'b0, noisy_symbols(rate, code, 30, 20));
      rx_header_cycles.delete();
      decode(4'(1 << rate), 1'b0, 1'b0, 8'd120, $sformatf("timed rate %0d", rate));
      latency[rate] = rx_header_cycles[0] - last_write_cycle;
      $display("decode latency rate %0d: %0d cycles from the DEC_CMD write to the header", rate, latency[rate]);
    end
    figure = real'(latency[0] - latency[1]) / 96.0;
    $display("FIGURE cycles_per_bit %0.3f", figure);
    check(figure <= 16.0, $sformatf("cycles_per_bit %0.3f above 16", figure));
  endtask

  initial begin
    int seed;
    model = new();
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    repeat (3) next_cycle();
    rst_n <= 1'b1;
    repeat (3) next_cycle();

    test_registers();
    test_di_port();
    test_noiseless();
    test_error_pattern();
    test_noisy(8);
    test_ties();
    test_continuous(6);
    test_back_to_back();
    test_throughput();

    $display("%0d passed, %0d failed", checks - failures, failures);
    if (failures == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR: time-out");
    $display("FAIL");
    $finish;
  end

endmodule
