// Unit testbench of the command and result sides: cmd_port, reg_file,
// res_port and pc_port, with stand-ins for the other register units, the DI
// and SE windows and the frame and report sources. A reference model in the
// bench applies the packet rules of the interface document to the command
// stream as it is written, and every register write, memory write, drop
// report and result packet is compared with it in order.
module ports_tb;
  import demod_pkg::*;

  localparam logic [1:0] DROP_BAD_HEADER = 2'd1;
  localparam logic [1:0] DROP_STRAY = 2'd2;
  localparam logic [1:0] DROP_CUT = 2'd3;

  // clock and cycle count
  logic clk = 1'b0;
  always #5 clk = ~clk;

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // random numbers, xorshift64*
  logic [63:0] rng_state = 64'h9E3779B97F4A7C15;

  function automatic int unsigned rnd();
    logic [63:0] product;
    rng_state = rng_state ^ (rng_state >> 12);
    rng_state = rng_state ^ (rng_state << 25);
    rng_state = rng_state ^ (rng_state >> 27);
    product = rng_state * 64'h2545F4914F6CDD1D;
    return product[63:32];
  endfunction

  function automatic int urange(int low, int high);
    return low + int'(rnd() % 32'(high - low + 1));
  endfunction

  // failures
  int errors = 0;

  function automatic void fail(string msg);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, msg);
    end
  endfunction

  // ID of the release under test, from +block_id=HEX
  logic [30:0] block_id = 'x;

  // design signals
  logic        rst_n;
  logic        port_hold;
  logic        hold_request;
  logic        cmd_valid;
  logic [31:0] cmd_data;
  logic        cmd_ready;
  logic        reg_wr_en;
  logic        reg_rd_en;
  logic [7:0]  reg_addr;
  logic [30:0] reg_wdata;
  logic [30:0] reg_rdata;
  logic [30:0] global_rdata;
  logic [30:0] other_rdata;
  logic        di_req;
  logic        di_we;
  logic [8:0]  di_addr;
  logic [15:0] di_wdata;
  logic        di_gnt;
  logic        di_rvalid;
  logic [15:0] di_rdata;
  logic        se_req;
  logic [8:0]  se_addr;
  logic        se_gnt;
  logic        se_rvalid;
  logic [31:0] se_rdata;
  logic        rpl_valid;
  logic        rpl_ready;
  logic [31:0] rpl_data;
  logic        rpl_last;
  logic        evt_valid;
  logic        evt_ready;
  logic [31:0] evt_data;
  logic        evt_last;
  logic        rpt_valid;
  logic        rpt_ready;
  logic [31:0] rpt_data;
  logic        rpt_last;
  logic        frm_valid;
  logic        frm_ready;
  logic [31:0] frm_data;
  logic        frm_last;
  logic        drop_event;
  logic [9:0]  drop_words;
  logic [1:0]  drop_reason;
  logic        res_valid;
  logic [31:0] res_data;
  logic        res_ready;
  logic [19:0] tb_time;
  logic        time_preset_en;
  logic [19:0] time_preset;
  logic        fifo_overflow;
  logic        fifo_overflow_pulse;
  logic        fifo_rx_lost;
  logic        pll_active;
  logic        searcher_busy;
  logic        decoder_busy;
  logic        pc_valid;
  logic        pc_decision;
  logic        pc_strobe;
  logic        pc_bit;

  cmd_port u_cmd_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_hold   (port_hold),
    .cmd_valid   (cmd_valid),
    .cmd_data    (cmd_data),
    .cmd_ready   (cmd_ready),
    .reg_wr_en   (reg_wr_en),
    .reg_rd_en   (reg_rd_en),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_rdata   (reg_rdata),
    .di_req      (di_req),
    .di_we       (di_we),
    .di_addr     (di_addr),
    .di_wdata    (di_wdata),
    .di_gnt      (di_gnt),
    .di_rvalid   (di_rvalid),
    .di_rdata    (di_rdata),
    .se_req      (se_req),
    .se_addr     (se_addr),
    .se_gnt      (se_gnt),
    .se_rvalid   (se_rvalid),
    .se_rdata    (se_rdata),
    .rpl_valid   (rpl_valid),
    .rpl_ready   (rpl_ready),
    .rpl_data    (rpl_data),
    .rpl_last    (rpl_last),
    .drop_event  (drop_event),
    .drop_words  (drop_words),
    .drop_reason (drop_reason)
  );

  reg_file u_reg_file (
    .clk            (clk),
    .rst_n          (rst_n),
    .reg_wr_en      (reg_wr_en),
    .reg_rd_en      (reg_rd_en),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (global_rdata),
    .tb_time        (tb_time),
    .time_preset_en (time_preset_en),
    .time_preset    (time_preset),
    .fifo_overflow  (fifo_overflow),
    .fifo_rx_lost   (fifo_rx_lost),
    .drop_event     (drop_event),
    .drop_words     (drop_words),
    .drop_reason    (drop_reason),
    .pll_active     (pll_active),
    .searcher_busy  (searcher_busy),
    .decoder_busy   (decoder_busy),
    .evt_valid      (evt_valid),
    .evt_ready      (evt_ready),
    .evt_data       (evt_data),
    .evt_last       (evt_last)
  );

  res_port u_res_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .port_hold   (port_hold),
    .rpl_valid   (rpl_valid),
    .rpl_ready   (rpl_ready),
    .rpl_data    (rpl_data),
    .rpl_last    (rpl_last),
    .evt_valid   (evt_valid),
    .evt_ready   (evt_ready),
    .evt_data    (evt_data),
    .evt_last    (evt_last),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_data    (rpt_data),
    .rpt_last    (rpt_last),
    .frm_valid   (frm_valid),
    .frm_ready   (frm_ready),
    .frm_data    (frm_data),
    .frm_last    (frm_last),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_ready   (res_ready)
  );

  pc_port u_pc_port (
    .clk         (clk),
    .rst_n       (rst_n),
    .pc_valid    (pc_valid),
    .pc_decision (pc_decision),
    .pc_strobe   (pc_strobe),
    .pc_bit      (pc_bit)
  );

  assign reg_rdata = global_rdata | other_rdata;

  // reference model

  logic [30:0] m_regs [128];
  logic [15:0] m_di [512];
  logic [31:0] se_mem [512];
  bit          m_status_overflow;
  bit          m_status_rx_reset;
  bit          m_status_timing_lost;
  bit          m_status_drop;
  bit          m_enable_overflow;
  bit          m_enable_rx_reset;
  bit          m_enable_drop;
  int          m_drop_words;
  int          m_drop_packets;
  int          m_overflow_count;
  int          m_total_drop_words;
  logic [19:0] tb_time_value;

  bit          p_in_write;
  bit          p_write_reg;
  int          p_addr;
  int          p_remain;
  bit          p_run;
  logic [1:0]  p_reason;
  int          p_count;

  logic [38:0] exp_reg_writes [$];
  logic [24:0] exp_di_writes [$];
  logic [11:0] exp_drops [$];
  logic [19:0] exp_presets [$];
  logic [31:0] exp_replies [$];
  logic [31:0] exp_frames [$];
  logic [31:0] exp_reports [$];

  function automatic logic [31:0] cmd_header(logic [3:0] opcode, logic [9:0] length, logic [12:0] address);
    logic [31:0] word;
    word = {1'b1, CMD_SYNC, opcode, length, address, 1'b0};
    word[0] = ~(^word[31:1]);
    return word;
  endfunction

  function automatic logic [31:0] data_word();
    return {1'b0, 31'(rnd())};
  endfunction

  function automatic logic [30:0] model_reg_read(int address);
    logic [30:0] value;
    value = '0;
    if (address >= 16) begin
      value = m_regs[address];
    end else begin
      case (address)
        0: value = block_id;
        1: value = {24'd0, decoder_busy, searcher_busy, pll_active, m_status_drop,
                    m_status_timing_lost, m_status_rx_reset, m_status_overflow};
        2: value = {27'd0, m_enable_drop, m_enable_overflow | m_enable_rx_reset,
                    m_enable_rx_reset, m_enable_overflow};
        3: value = {15'(m_drop_packets), 16'(m_drop_words)};
        4: value = {11'd0, tb_time_value};
        5: value = {15'd0, 16'(m_overflow_count)};
        default: value = '0;
      endcase
    end
    return value;
  endfunction

  function automatic void model_reg_write(int address, logic [30:0] value);
    exp_reg_writes.push_back({8'(address), value});
    if (address >= 16) begin
      m_regs[address] = value;
    end else begin
      case (address)
        1: begin
          if (value[0]) m_status_overflow = 1'b0;
          if (value[1]) m_status_rx_reset = 1'b0;
          if (value[2]) m_status_timing_lost = 1'b0;
          if (value[3]) m_status_drop = 1'b0;
        end
        2: begin
          m_enable_overflow = value[0];
          m_enable_rx_reset = value[1];
          m_enable_drop = value[3];
        end
        3: begin
          m_drop_words = 0;
          m_drop_packets = 0;
        end
        4: exp_presets.push_back(value[19:0]);
        5: m_overflow_count = 0;
        default: ;
      endcase
    end
  endfunction

  function automatic void model_drop(logic [1:0] reason, int words);
    exp_drops.push_back({reason, 10'(words)});
    m_drop_words = (m_drop_words + words > 65535) ? 65535 : m_drop_words + words;
    if (reason != DROP_STRAY && m_drop_packets < 32767) begin
      m_drop_packets++;
    end
    m_status_drop = 1'b1;
    m_total_drop_words += words;
  endfunction

  // The parser rules, written from the interface document word by word.
  function automatic void model_word(logic [31:0] word);
    int opcode;
    int length;
    int address;
    int window;
    bit good;
    if (word[31]) begin
      if (p_in_write) begin
        model_drop(DROP_CUT, 0);
      end else if (p_run) begin
        model_drop(p_reason, p_count);
      end
      p_in_write = 1'b0;
      p_run = 1'b0;
      opcode = int'(word[27:24]);
      length = int'(word[23:14]);
      address = int'(word[13:1]);
      window = (opcode <= 2) ? 128 : 512;
      good = (word[30:28] == 3'b101) && (^word == 1'b1) && (opcode >= 1) && (opcode <= 5)
             && (length >= 1) && (address + length <= window);
      if (!good) begin
        p_run = 1'b1;
        p_reason = DROP_BAD_HEADER;
        p_count = 1;
      end else begin
        case (opcode)
          1, 3: begin
            p_in_write = 1'b1;
            p_write_reg = (opcode == 1);
            p_addr = address;
            p_remain = length;
          end
          2: begin
            exp_replies.push_back(result_header(TYPE_REG_REPLY, 10'(length), 13'(address)));
            for (int k = 0; k < length; k++) begin
              exp_replies.push_back({1'b0, model_reg_read(address + k)});
            end
          end
          4: begin
            exp_replies.push_back(result_header(TYPE_DI_REPLY, 10'(length), 13'(address)));
            for (int k = 0; k < length; k++) begin
              exp_replies.push_back({16'd0, m_di[address + k]});
            end
          end
          default: begin
            exp_replies.push_back(result_header(TYPE_SE_REPLY, 10'(length), 13'(address)));
            for (int k = 0; k < length; k++) begin
              exp_replies.push_back(se_mem[address + k]);
            end
          end
        endcase
      end
    end else begin
      if (p_in_write) begin
        if (p_write_reg) begin
          model_reg_write(p_addr, word[30:0]);
        end else begin
          m_di[p_addr] = word[15:0];
          exp_di_writes.push_back({9'(p_addr), word[15:0]});
        end
        p_addr++;
        p_remain--;
        if (p_remain == 0) begin
          p_in_write = 1'b0;
        end
      end else if (p_run) begin
        if (p_count < 1023) begin
          p_count++;
        end
      end else begin
        p_run = 1'b1;
        p_reason = DROP_STRAY;
        p_count = 1;
      end
    end
  endfunction

  function automatic void model_reset();
    for (int i = 0; i < 128; i++) begin
      m_regs[i] = '0;
    end
    m_status_overflow = 1'b0;
    m_status_rx_reset = 1'b0;
    m_status_timing_lost = 1'b0;
    m_status_drop = 1'b0;
    m_enable_overflow = 1'b1;
    m_enable_rx_reset = 1'b1;
    m_enable_drop = 1'b1;
    m_drop_words = 0;
    m_drop_packets = 0;
    m_overflow_count = 0;
    m_total_drop_words = 0;
    p_in_write = 1'b0;
    p_run = 1'b0;
  endfunction

  // command source

  logic [31:0] cmd_stream [$];
  int          cmd_index = 0;
  int          cmd_rate = 100;
  int          since_release = 0;
  int          first_take = -1;

  function automatic void send(logic [31:0] word);
    cmd_stream.push_back(word);
    model_word(word);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_data <= '0;
      since_release = 0;
      first_take = -1;
    end else begin
      since_release++;
      if (cmd_valid && cmd_ready) begin
        cmd_index++;
        if (first_take < 0) begin
          first_take = since_release;
        end
      end
      if (!(cmd_valid && !cmd_ready)) begin
        if (cmd_index < cmd_stream.size() && urange(1, 100) <= cmd_rate) begin
          cmd_valid <= 1'b1;
          cmd_data <= cmd_stream[cmd_index];
        end else begin
          cmd_valid <= 1'b0;
          cmd_data <= 32'(rnd());
        end
      end
    end
  end

  // stand-ins for the other register units and the DI and SE windows

  logic [30:0] other_regs [128];
  int          reg_write_count = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      other_rdata <= '0;
      for (int i = 0; i < 128; i++) begin
        other_regs[i] <= '0;
      end
    end else begin
      other_rdata <= (reg_rd_en && reg_addr >= 8'h10) ? other_regs[reg_addr[6:0]] : '0;
      if (reg_wr_en && reg_addr >= 8'h10) begin
        other_regs[reg_addr[6:0]] <= reg_wdata;
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (reg_wr_en && reg_rd_en) begin
        fail("register write and read in one cycle");
      end
      if ((reg_wr_en || reg_rd_en) && reg_addr[7]) begin
        fail($sformatf("register access outside the window, address 0x%02x", reg_addr));
      end
      if (reg_wr_en) begin
        reg_write_count++;
        if (exp_reg_writes.size() == 0) begin
          fail($sformatf("unexpected register write 0x%02x = 0x%08x", reg_addr, reg_wdata));
        end else if (exp_reg_writes[0] != {reg_addr, reg_wdata}) begin
          fail($sformatf("register write 0x%02x = 0x%08x, expected 0x%02x = 0x%08x",
                         reg_addr, reg_wdata, exp_reg_writes[0][38:31], exp_reg_writes[0][30:0]));
          void'(exp_reg_writes.pop_front());
        end else begin
          void'(exp_reg_writes.pop_front());
        end
      end
    end
  end

  logic [15:0] di_mem [512];
  int          di_gnt_rate = 100;
  int          se_gnt_rate = 100;
  int          ret_rate = 100;
  logic        di_gnt_roll;
  logic        se_gnt_roll;
  logic [15:0] di_ret_queue [$];
  int          di_ret_due [$];
  logic [31:0] se_ret_queue [$];
  logic [8:0]  di_hold_addr;
  logic [16:0] di_hold_write;
  logic        di_waiting;
  logic [8:0]  se_hold_addr;
  logic        se_waiting;

  // the grant is a random roll gated by the request, as an arbiter would give
  assign di_gnt = di_req & di_gnt_roll;
  assign se_gnt = se_req & se_gnt_roll;

  always @(posedge clk) begin
    di_gnt_roll <= (urange(1, 100) <= di_gnt_rate);
    se_gnt_roll <= (urange(1, 100) <= se_gnt_rate);
    di_rvalid <= 1'b0;
    se_rvalid <= 1'b0;
    if (!rst_n) begin
      di_ret_queue.delete();
      di_ret_due.delete();
      se_ret_queue.delete();
      di_waiting <= 1'b0;
      se_waiting <= 1'b0;
    end else begin
      // requests stay unchanged until granted
      if (di_waiting && (!di_req || di_addr != di_hold_addr || {di_we, di_wdata} != di_hold_write)) begin
        fail("DI request changed before its grant");
      end
      if (se_waiting && (!se_req || se_addr != se_hold_addr)) begin
        fail("SE request changed before its grant");
      end
      di_waiting <= di_req && !di_gnt;
      di_hold_addr <= di_addr;
      di_hold_write <= {di_we, di_wdata};
      se_waiting <= se_req && !se_gnt;
      se_hold_addr <= se_addr;

      if (di_req && di_gnt) begin
        if (di_we) begin
          di_mem[di_addr] = di_wdata;
          if (exp_di_writes.size() == 0) begin
            fail($sformatf("unexpected DI write %0d = 0x%04x", di_addr, di_wdata));
          end else begin
            if (exp_di_writes[0] != {di_addr, di_wdata}) begin
              fail($sformatf("DI write %0d = 0x%04x, expected %0d = 0x%04x", di_addr, di_wdata,
                             exp_di_writes[0][24:16], exp_di_writes[0][15:0]));
            end
            void'(exp_di_writes.pop_front());
          end
        end else begin
          // returns in order, each after a random latency of at least one cycle
          di_ret_queue.push_back(di_mem[di_addr]);
          di_ret_due.push_back(cycle + urange(1, 6));
        end
      end
      if (se_req && se_gnt) begin
        se_ret_queue.push_back(se_mem[se_addr]);
      end

      if (di_ret_queue.size() != 0 && cycle >= di_ret_due[0] && urange(1, 100) <= ret_rate) begin
        di_rvalid <= 1'b1;
        di_rdata <= di_ret_queue[0];
        void'(di_ret_queue.pop_front());
        void'(di_ret_due.pop_front());
      end else begin
        di_rdata <= 16'(rnd());
      end
      if (se_ret_queue.size() != 0 && urange(1, 100) <= ret_rate) begin
        se_rvalid <= 1'b1;
        se_rdata <= se_ret_queue[0];
        void'(se_ret_queue.pop_front());
      end else begin
        se_rdata <= rnd();
      end
    end
  end

  // frame and report sources

  logic [32:0] frm_queue [$];
  logic [32:0] rpt_queue [$];
  int          frm_rate = 100;
  int          rpt_rate = 100;
  int          frm_tag = 0;
  int          rpt_tag = 0;
  int          frm_taken = 0;

  function automatic void make_packet(bit frame, int length);
    logic [31:0] word;
    if (frame) begin
      word = result_header(TYPE_FRAME, 10'(length), 13'(frm_tag));
      frm_tag++;
    end else begin
      word = result_header(TYPE_SEARCH, 10'(length), 13'(rpt_tag));
      rpt_tag++;
    end
    for (int k = 0; k <= length; k++) begin
      if (k != 0) begin
        word = rnd();
      end
      if (frame) begin
        frm_queue.push_back({k == length, word});
        exp_frames.push_back(word);
      end else begin
        rpt_queue.push_back({k == length, word});
        exp_reports.push_back(word);
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      frm_valid <= 1'b0;
      rpt_valid <= 1'b0;
    end else begin
      if (frm_valid && frm_ready) begin
        void'(frm_queue.pop_front());
        frm_taken++;
      end
      if (!(frm_valid && !frm_ready)) begin
        if (frm_queue.size() != 0 && urange(1, 100) <= frm_rate) begin
          frm_valid <= 1'b1;
          {frm_last, frm_data} <= frm_queue[0];
        end else begin
          frm_valid <= 1'b0;
          {frm_last, frm_data} <= 33'(rnd());
        end
      end
      if (rpt_valid && rpt_ready) begin
        void'(rpt_queue.pop_front());
      end
      if (!(rpt_valid && !rpt_ready)) begin
        if (rpt_queue.size() != 0 && urange(1, 100) <= rpt_rate) begin
          rpt_valid <= 1'b1;
          {rpt_last, rpt_data} <= rpt_queue[0];
        end else begin
          rpt_valid <= 1'b0;
          {rpt_last, rpt_data} <= 33'(rnd());
        end
      end
    end
  end

  // result sink, port hold and side inputs

  int          ready_mode = 0;
  bit          hold_random = 1'b0;
  int          hold_left = 0;
  int          hold_pulses = 0;

  always @(posedge clk) begin
    case (ready_mode)
      0: res_ready <= 1'b1;
      1: res_ready <= (urange(1, 100) <= 50);
      2: res_ready <= (urange(1, 100) <= 10);
      3: res_ready <= ((cycle / 7) % 3 != 0);
      default: res_ready <= 1'b0;
    endcase
    if (hold_left > 0) begin
      hold_left--;
      hold_request <= 1'b1;
    end else if (hold_random && urange(1, 1000) <= 8) begin
      hold_left = urange(0, 20);
      hold_pulses++;
      hold_request <= 1'b1;
    end else begin
      hold_request <= 1'b0;
    end
  end

  // as the clock switch drives it, high through the core reset
  assign port_hold = hold_request | ~rst_n;

  // sink state
  bit          sink_open = 1'b0;
  int          sink_type = 0;
  int          sink_left = 0;
  int          sink_header_cycle = 0;
  int          sink_length = 0;
  bit          check_throughput = 1'b0;
  int          type_log [$];
  int          evt_tag = 0;
  int          evt_words_total = 0;
  int          evt_packets = 0;
  logic [3:0]  evt_bits_seen = 4'd0;
  bit          pending = 1'b0;
  logic [31:0] pending_data;
  bit          hold_seen = 1'b0;
  logic [31:0] last_res_data;
  bit          last_in_reset = 1'b1;

  function automatic void expect_word(int packet_type, logic [31:0] word);
    logic [31:0] expected;
    bit          empty;
    string       name;
    empty = 1'b0;
    expected = '0;
    case (packet_type)
      4: begin
        name = "frame";
        empty = (exp_frames.size() == 0);
        if (!empty) expected = exp_frames.pop_front();
      end
      5: begin
        name = "report";
        empty = (exp_reports.size() == 0);
        if (!empty) expected = exp_reports.pop_front();
      end
      default: begin
        name = "reply";
        empty = (exp_replies.size() == 0);
        if (!empty) expected = exp_replies.pop_front();
      end
    endcase
    if (empty) begin
      fail($sformatf("unexpected %s word 0x%08x", name, word));
    end else if (expected != word) begin
      fail($sformatf("%s word 0x%08x, expected 0x%08x", name, word, expected));
    end
  endfunction

  function automatic void sink_word(logic [31:0] word);
    if (!sink_open) begin
      if (word[31:28] != RES_SYNC || ^word != 1'b1 || word[27:24] < 4'd1 || word[27:24] > 4'd6) begin
        fail($sformatf("bad result header 0x%08x", word));
      end
      sink_type = int'(word[27:24]);
      sink_left = int'(word[23:14]);
      sink_length = sink_left;
      sink_header_cycle = cycle;
      sink_open = (sink_left != 0);
      type_log.push_back(sink_type);
      case (sink_type)
        1, 2, 3, 4, 5: expect_word(sink_type, word);
        default: begin
          if (word[23:14] != 10'd1 || word[13:1] != 13'(evt_tag)) begin
            fail($sformatf("event header 0x%08x, expected tag %0d", word, evt_tag));
          end
          evt_tag++;
        end
      endcase
    end else begin
      case (sink_type)
        1, 2, 3, 4, 5: expect_word(sink_type, word);
        default: begin
          if (word[31:14] != 18'd0 || word[2] != (word[0] | word[1])) begin
            fail($sformatf("bad event word 0x%08x", word));
          end
          evt_words_total += int'(word[13:4]);
          evt_bits_seen = evt_bits_seen | word[3:0];
          evt_packets++;
        end
      endcase
      sink_left--;
      if (sink_left == 0) begin
        sink_open = 1'b0;
        if (check_throughput && sink_type == 4 && cycle - sink_header_cycle != sink_length) begin
          fail($sformatf("frame of %0d words took %0d cycles", sink_length + 1, cycle - sink_header_cycle + 1));
        end
      end
    end
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      sink_open = 1'b0;
      pending = 1'b0;
      if (res_valid || cmd_ready || pc_strobe) begin
        fail("res_valid, cmd_ready or pc_strobe high in reset");
      end
    end else begin
      // a word offered and not taken is offered again unchanged
      if (res_valid && pending && res_data != pending_data) begin
        fail($sformatf("res_data changed from 0x%08x to 0x%08x before its transfer", pending_data, res_data));
      end
      if (res_valid && res_ready) begin
        sink_word(res_data);
        pending = 1'b0;
      end else if (res_valid) begin
        pending = 1'b1;
        pending_data = res_data;
      end
      // both ports closed in the cycle after port_hold, res_data kept
      if (hold_seen && (res_valid || cmd_ready)) begin
        fail("res_valid or cmd_ready high in the cycle after port_hold");
      end
      if (hold_seen && !last_in_reset && res_data != last_res_data) begin
        fail("res_data changed under port_hold");
      end
    end
    hold_seen = port_hold;
    last_res_data = res_data;
    last_in_reset = !rst_n;
  end

  // drop reports and time presets
  int drop_reports = 0;

  always @(posedge clk) begin
    if (rst_n && drop_event) begin
      drop_reports++;
      if (exp_drops.size() == 0) begin
        fail($sformatf("unexpected drop report, reason %0d, %0d words", drop_reason, drop_words));
      end else begin
        if (exp_drops[0] != {drop_reason, drop_words}) begin
          fail($sformatf("drop report reason %0d, %0d words, expected reason %0d, %0d words",
                         drop_reason, drop_words, exp_drops[0][11:10], exp_drops[0][9:0]));
        end
        void'(exp_drops.pop_front());
      end
    end
    if (rst_n && time_preset_en) begin
      if (exp_presets.size() == 0 || exp_presets[0] != time_preset) begin
        fail($sformatf("unexpected time preset 0x%05x", time_preset));
      end else begin
        void'(exp_presets.pop_front());
      end
    end
  end

  // power-control strobe three edges after the decision, bit held between strobes
  logic [1:0] pc_history [4];
  bit         pc_last_bit = 1'b0;
  int         pc_strobes = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      pc_valid <= 1'b0;
      pc_decision <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        pc_history[i] = 2'b00;
      end
      pc_last_bit = 1'b0;
    end else begin
      if (pc_strobe != pc_history[2][1]) begin
        fail("pc_strobe not three edges after pc_valid");
      end
      if (pc_strobe && pc_bit != pc_history[2][0]) begin
        fail("pc_bit differs from the decision");
      end
      if (!pc_strobe && pc_bit != pc_last_bit) begin
        fail("pc_bit changed between strobes");
      end
      if (pc_strobe) begin
        pc_last_bit = pc_bit;
        pc_strobes++;
      end
      pc_history[3] = pc_history[2];
      pc_history[2] = pc_history[1];
      pc_history[1] = pc_history[0];
      pc_history[0] = {pc_valid, pc_decision};
      pc_valid <= (urange(1, 100) <= 4);
      pc_decision <= rnd() % 2 == 1;
    end
  end

  // FIFO overflow pulses, optionally in the cycle of a STATUS write
  bit collide_status = 1'b0;

  assign fifo_overflow = fifo_overflow_pulse | (collide_status & reg_wr_en & (reg_addr == 8'h01));

  // packet generators

  function automatic void gen_reg_write();
    int address;
    int length;
    address = urange(16, 127);
    length = urange(1, (128 - address < 8) ? 128 - address : 8);
    send(cmd_header(OP_REG_WRITE, 10'(length), 13'(address)));
    for (int k = 0; k < length; k++) begin
      send(data_word());
    end
  endfunction

  function automatic void gen_global_write();
    int choice;
    int address;
    choice = urange(0, 5);
    case (choice)
      0: address = 0;
      1: address = 1;
      2: address = 3;
      3: address = 5;
      default: address = urange(6, 15);
    endcase
    send(cmd_header(OP_REG_WRITE, 10'd1, 13'(address)));
    send(data_word());
  endfunction

  function automatic void gen_read(int opcode, int max_length);
    int window;
    int address;
    int length;
    window = (opcode == 2) ? 128 : 512;
    address = urange(0, window - 1);
    if (urange(0, 9) == 0) begin
      // ends on the last word of the window
      length = urange(1, max_length);
      address = window - length;
    end
    length = urange(1, (window - address < max_length) ? window - address : max_length);
    send(cmd_header(4'(opcode), 10'(length), 13'(address)));
  endfunction

  function automatic void gen_di_write(int max_length);
    int address;
    int length;
    address = urange(0, 511);
    length = urange(1, (512 - address < max_length) ? 512 - address : max_length);
    send(cmd_header(OP_DI_WRITE, 10'(length), 13'(address)));
    for (int k = 0; k < length; k++) begin
      send(data_word());
    end
  endfunction

  function automatic void gen_data(int count);
    for (int k = 0; k < count; k++) begin
      send(data_word());
    end
  endfunction

  // Malformed packets. Each is followed by its data words, which must be
  // dropped with it.
  function automatic void gen_bad(int kind);
    logic [31:0] word;
    int address;
    case (kind)
      0: begin
        word = cmd_header(OP_REG_WRITE, 10'd2, 13'h20);
        word[30:28] = 3'(urange(0, 4));
        word[0] = ~(^word[31:1]);
      end
      1: begin
        word = cmd_header(OP_REG_WRITE, 10'd2, 13'h20);
        word[0] = ~word[0];
      end
      2: word = cmd_header((urange(0, 1) == 0) ? 4'd0 : 4'(urange(6, 15)), 10'd2, 13'h20);
      3: word = cmd_header(4'(urange(1, 5)), 10'd0, 13'h20);
      4: begin
        address = urange(0, 127);
        word = cmd_header((urange(0, 1) == 0) ? OP_REG_WRITE : OP_REG_READ, 10'(129 - address + urange(0, 3)), 13'(address));
      end
      5: begin
        address = urange(0, 511);
        word = cmd_header(4'(urange(3, 5)), 10'(513 - address + urange(0, 3)), 13'(address));
      end
      6: word = cmd_header(4'(urange(1, 5)), 10'd1, 13'(urange(512, 8191)));
      7: word = cmd_header(4'(urange(1, 2)), 10'(urange(1, 4)), 13'(urange(128, 511)));
      8: word = cmd_header(4'(urange(3, 5)), 10'(urange(513, 1023)), 13'd0);
      // ends past the window by a multiple of 1024 or 256 words plus a little
      9: begin
        address = urange(256, 511);
        word = cmd_header(4'(urange(3, 5)), 10'(1024 - address + urange(0, 100)), 13'(address));
      end
      default: begin
        address = urange(0, 127);
        word = cmd_header(4'(urange(1, 2)), 10'(256 - address + urange(0, 50)), 13'(address));
      end
    endcase
    send(word);
    gen_data(urange(0, 3));
  endfunction

  // a data word that is a good header in all but bit 31
  function automatic void gen_header_look_alike();
    logic [31:0] word;
    gen_bad(1);
    word = cmd_header(OP_REG_WRITE, 10'd1, 13'h30);
    word[31] = 1'b0;
    word[0] = ~word[0];
    send(word);
    send(data_word());
  endfunction

  function automatic void gen_cut(bit memory);
    int address;
    int length;
    address = memory ? urange(0, 500) : urange(16, 100);
    length = urange(2, 10);
    send(cmd_header(memory ? OP_DI_WRITE : OP_REG_WRITE, 10'(length), 13'(address)));
    gen_data(urange(0, length - 1));
  endfunction

  function automatic void gen_too_long();
    int address;
    int length;
    address = urange(16, 100);
    length = urange(1, 6);
    send(cmd_header(OP_REG_WRITE, 10'(length), 13'(address)));
    gen_data(length + urange(1, 4));
  endfunction

  function automatic void gen_good();
    case (urange(0, 9))
      0, 1: gen_reg_write();
      2: gen_global_write();
      3, 4: gen_read(2, 8);
      5: gen_di_write(16);
      6: gen_read(4, 16);
      7: gen_read(5, 16);
      8: gen_read(2, 3);
      default: gen_di_write(3);
    endcase
  endfunction

  // sequencing

  function automatic bit all_done();
    return cmd_index == cmd_stream.size() && exp_reg_writes.size() == 0 && exp_di_writes.size() == 0
           && exp_replies.size() == 0 && exp_frames.size() == 0 && exp_reports.size() == 0
           && exp_presets.size() == 0 && frm_queue.size() == 0 && rpt_queue.size() == 0
           && !evt_valid && !sink_open && !res_valid;
  endfunction

  task automatic drain(string name);
    int quiet;
    int waited;
    quiet = 0;
    waited = 0;
    while (quiet < 40 && waited < 40000) begin
      @(posedge clk);
      waited++;
      quiet = all_done() ? quiet + 1 : 0;
    end
    if (quiet < 40) begin
      fail($sformatf("%s: not drained: %0d of %0d command words sent, %0d writes, %0d DI writes, %0d reply, %0d frame, %0d report words outstanding",
                     name, cmd_index, cmd_stream.size(), exp_reg_writes.size(), exp_di_writes.size(),
                     exp_replies.size(), exp_frames.size(), exp_reports.size()));
    end
    if (exp_drops.size() != 0) begin
      fail($sformatf("%s: %0d drop reports missing", name, exp_drops.size()));
    end
  endtask

  task automatic check_event_words(string name);
    if (evt_words_total != m_total_drop_words) begin
      fail($sformatf("%s: event packets count %0d dropped words, expected %0d", name, evt_words_total, m_total_drop_words));
    end
  endtask

  task automatic pulse_overflow(int count);
    repeat (count) begin
      @(posedge clk);
      #1 fifo_overflow_pulse = 1'b1;
      @(posedge clk);
      #1 fifo_overflow_pulse = 1'b0;
      m_status_overflow = 1'b1;
      m_status_timing_lost = 1'b1;
      if (m_overflow_count < 65535) begin
        m_overflow_count++;
      end
    end
  endtask

  // Assert rst_n between edges and release it just after an edge, as the
  // reset synchroniser does; the sources and the sink are reset with it.
  task automatic core_reset();
    #2;
    rst_n = 1'b0;
    cmd_index = cmd_stream.size();
    exp_reg_writes.delete();
    exp_di_writes.delete();
    exp_drops.delete();
    exp_presets.delete();
    exp_replies.delete();
    exp_frames.delete();
    exp_reports.delete();
    frm_queue.delete();
    rpt_queue.delete();
    model_reset();
    evt_tag = 0;
    evt_words_total = 0;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 512; i++) begin
      m_di[i] = di_mem[i];
    end
    #1 rst_n = 1'b1;
  endtask

  // The first command word after reset is offered from the first edge after
  // the release, the edge that raises cmd_ready, and must be taken at the
  // second.
  task automatic check_first_access(string name);
    send(cmd_header(OP_REG_WRITE, 10'd1, 13'h11));
    send(data_word());
    send(cmd_header(OP_REG_READ, 10'd2, 13'h10));
    repeat (4) @(posedge clk);
    if (first_take != 2) begin
      fail($sformatf("%s: first word after reset taken at edge %0d after the release, expected 2", name, first_take));
    end
  endtask

  // latency of a register read, in edges after the edge that takes the header
  bit          measuring = 1'b0;
  logic [31:0] measure_word;
  int          measure_edge;
  int          latency_header;
  int          latency_data;
  int          latency_result;
  int          latency_result_data;

  always @(posedge clk) begin
    if (measuring) begin
      if (cmd_valid && cmd_ready && cmd_data == measure_word && measure_edge < 0) begin
        measure_edge = cycle;
      end
      if (measure_edge >= 0) begin
        if (rpl_valid && latency_header < 0) begin
          latency_header = cycle - measure_edge - 1;
        end
        if (rpl_valid && !rpl_data[31] && latency_data < 0) begin
          latency_data = cycle - measure_edge - 1;
        end
        if (res_valid && latency_result < 0) begin
          latency_result = cycle - measure_edge - 1;
        end
        if (res_valid && !res_data[31] && latency_result_data < 0) begin
          latency_result_data = cycle - measure_edge - 1;
        end
      end
    end
  end

  initial begin
    int seed;
    int packets;
    int writes_before;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("block_id=%h", block_id)) begin
      fail("no +block_id=HEX, the ID of the release under test");
    end
    rng_state = rng_state ^ 64'(seed);
    void'(rnd());
    packets = 3000;
    void'($value$plusargs("packets=%d", packets));

    for (int i = 0; i < 512; i++) begin
      di_mem[i] = 16'(rnd());
      m_di[i] = di_mem[i];
      se_mem[i] = rnd();
    end
    model_reset();
    rst_n = 1'b0;
    hold_request = 1'b0;
    fifo_overflow_pulse = 1'b0;
    fifo_rx_lost = 1'b0;
    pll_active = 1'b1;
    searcher_busy = 1'b0;
    decoder_busy = 1'b1;
    tb_time_value = 20'h5A5A5;
    tb_time = tb_time_value;
    repeat (5) @(posedge clk);
    #1 rst_n = 1'b1;
    check_first_access("power-up");
    drain("power-up");

    // every malformed case, each followed by a good packet
    for (int kind = 0; kind <= 10; kind++) begin
      gen_bad(kind);
      gen_reg_write();
      gen_read(2, 4);
    end
    gen_data(3);
    gen_reg_write();
    gen_too_long();
    gen_read(2, 4);
    gen_cut(1'b0);
    gen_reg_write();
    gen_cut(1'b1);
    gen_read(4, 4);
    send(cmd_header(OP_REG_WRITE, 10'd4, 13'h40));
    send(cmd_header(OP_REG_READ, 10'd4, 13'h40));
    gen_header_look_alike();
    gen_read(2, 4);
    send(cmd_header(OP_DI_READ, 10'd512, 13'd0));
    send(cmd_header(OP_SE_READ, 10'd512, 13'd1));
    send(cmd_header(OP_REG_READ, 10'd128, 13'd0));
    send(cmd_header(OP_REG_READ, 10'd1, 13'd128));
    gen_reg_write();
    send(cmd_header(OP_REG_READ, 10'd3, 13'd1));
    drain("malformed");
    check_event_words("malformed");

    // register read latency in a quiet port
    latency_header = -1;
    latency_data = -1;
    latency_result = -1;
    latency_result_data = -1;
    measure_edge = -1;
    measure_word = cmd_header(OP_REG_READ, 10'd1, 13'h10);
    measuring = 1'b1;
    send(measure_word);
    drain("latency");
    measuring = 1'b0;
    $display("LATENCY register read, in edges after the edge that takes the header: rpl_valid with the reply header %0d, with the data word %0d; res_valid with the reply header %0d, with the data word %0d",
             latency_header, latency_data, latency_result, latency_result_data);
    if (latency_header < 0 || latency_data < 0 || latency_result < 0 || latency_result_data < 0) begin
      fail("latency not measured");
    end

    // full throughput of one long frame
    check_throughput = 1'b1;
    make_packet(1'b1, 40);
    make_packet(1'b0, 20);
    drain("throughput");
    check_throughput = 1'b0;

    // priority at packet boundaries
    ready_mode = 4;
    frm_taken = 0;
    make_packet(1'b1, 12);
    while (frm_taken == 0) begin
      @(posedge clk);
    end
    make_packet(1'b0, 5);
    make_packet(1'b1, 3);
    gen_bad(0);
    send(cmd_header(OP_REG_READ, 10'd2, 13'h10));
    repeat (80) @(posedge clk);
    type_log.delete();
    ready_mode = 0;
    drain("priority");
    if (type_log.size() != 5 || type_log[0] != 4 || type_log[1] != 1 || type_log[2] != 6
        || type_log[3] != 5 || type_log[4] != 4) begin
      fail($sformatf("priority order %p, expected frame, reply, event, report, frame", type_log));
    end
    check_event_words("priority");

    // random traffic with backpressure and port_hold pulses
    hold_random = 1'b1;
    for (int n = 0; n < packets; n++) begin
      if (n % 50 == 0) begin
        ready_mode = urange(0, 3);
        cmd_rate = urange(20, 100);
        di_gnt_rate = urange(20, 100);
        se_gnt_rate = urange(10, 100);
        ret_rate = urange(30, 100);
        frm_rate = urange(30, 100);
        rpt_rate = urange(30, 100);
      end
      case (urange(0, 19))
        0: gen_bad(urange(0, 10));
        1: gen_data(urange(1, 4));
        2: gen_cut(urange(0, 1) == 1);
        3: gen_too_long();
        4: gen_header_look_alike();
        default: gen_good();
      endcase
      if (urange(0, 14) == 0) begin
        make_packet(1'b1, urange(1, 24));
      end
      if (urange(0, 19) == 0) begin
        make_packet(1'b0, urange(1, 12));
      end
      // keep the stream a few packets ahead of the port
      while (cmd_stream.size() - cmd_index > 40) begin
        @(posedge clk);
      end
    end
    gen_reg_write();
    gen_read(2, 8);
    while (cmd_index != cmd_stream.size()) begin
      @(posedge clk);
    end
    hold_random = 1'b0;
    ready_mode = 0;
    cmd_rate = 100;
    ret_rate = 100;
    drain("random");
    check_event_words("random");

    // bursts of drop reports against event packets in flight
    for (int n = 0; n < 60; n++) begin
      ready_mode = urange(0, 1);
      cmd_rate = urange(50, 100);
      repeat (urange(1, 5)) begin
        gen_bad(urange(0, 10));
        if (urange(0, 2) == 0) begin
          gen_data(urange(1, 2));
        end
      end
      gen_read(2, 2);
      drain("event bursts");
      check_event_words("event bursts");
    end
    ready_mode = 0;
    cmd_rate = 100;

    // global registers
    evt_bits_seen = 4'd0;
    pulse_overflow(3);
    @(posedge clk);
    #1 fifo_rx_lost = 1'b1;
    @(posedge clk);
    #1 fifo_rx_lost = 1'b0;
    m_status_rx_reset = 1'b1;
    m_status_timing_lost = 1'b1;
    repeat (3) @(posedge clk);
    send(cmd_header(OP_REG_READ, 10'd16, 13'd0));
    drain("status");
    if (evt_bits_seen[2:0] != 3'b111) begin
      fail($sformatf("overflow and receive reset events seen as 0x%x", evt_bits_seen));
    end
    send(cmd_header(OP_REG_WRITE, 10'd1, 13'd1));
    send({1'b0, 31'h5});
    send(cmd_header(OP_REG_WRITE, 10'd1, 13'd5));
    send(data_word());
    send(cmd_header(OP_REG_READ, 10'd5, 13'd1));
    drain("W1C");
    // an overflow in the cycle of a W1C write keeps its bit
    collide_status = 1'b1;
    send(cmd_header(OP_REG_WRITE, 10'd1, 13'd1));
    send({1'b0, 31'h1});
    m_status_overflow = 1'b1;
    m_status_timing_lost = 1'b1;
    m_overflow_count++;
    drain("W1C collision");
    collide_status = 1'b0;
    send(cmd_header(OP_REG_READ, 10'd5, 13'd1));
    drain("W1C collision read");
    // disabled events wait in the accumulators until enabled
    send(cmd_header(OP_REG_WRITE, 10'd1, 13'd2));
    send({1'b0, 31'h0});
    send(cmd_header(OP_REG_READ, 10'd1, 13'd2));
    drain("enable off");
    begin
      int packets_before;
      packets_before = evt_packets;
      gen_bad(2);
      send(cmd_header(OP_REG_READ, 10'd1, 13'd3));
      pulse_overflow(1);
      drain("disabled events");
      if (evt_packets != packets_before) begin
        fail("event packet sent while disabled");
      end
      evt_bits_seen = 4'd0;
      send(cmd_header(OP_REG_WRITE, 10'd1, 13'd2));
      send({1'b0, 31'hF});
      drain("enable on");
      if (evt_packets != packets_before + 1 || evt_bits_seen != 4'b1101) begin
        fail($sformatf("expected one event with bits 0, 2 and 3 after enabling, got %0d with 0x%x",
                       evt_packets - packets_before, evt_bits_seen));
      end
    end
    // time preset and SYSTIME read
    send(cmd_header(OP_REG_WRITE, 10'd1, 13'd4));
    send({1'b0, 31'h7ABCD});
    tb_time_value = 20'h12345;
    tb_time = tb_time_value;
    send(cmd_header(OP_REG_READ, 10'd2, 13'd4));
    drain("time");

    // reset in the middle of a write packet and of a frame packet
    cmd_rate = 40;
    ready_mode = 2;
    make_packet(1'b1, 40);
    while (!sink_open) begin
      @(posedge clk);
    end
    writes_before = reg_write_count;
    send(cmd_header(OP_REG_WRITE, 10'd30, 13'h20));
    gen_data(30);
    while (reg_write_count < writes_before + 5) begin
      @(posedge clk);
    end
    if (!sink_open || reg_write_count >= writes_before + 30) begin
      fail("reset test did not catch a packet in the middle");
    end
    core_reset();
    cmd_rate = 100;
    ready_mode = 0;
    check_first_access("reset in a write");
    gen_reg_write();
    gen_read(2, 8);
    drain("reset in a write");

    // reset in the middle of a reply
    ready_mode = 2;
    send(cmd_header(OP_SE_READ, 10'd40, 13'd100));
    while (!(sink_open && sink_type == 3 && sink_left < 30)) begin
      @(posedge clk);
    end
    core_reset();
    ready_mode = 0;
    check_first_access("reset in a reply");
    gen_read(5, 8);
    drain("reset in a reply");

    // reset in a DI write, then the same words again
    di_gnt_rate = 30;
    cmd_rate = 50;
    send(cmd_header(OP_DI_WRITE, 10'd20, 13'd200));
    gen_data(20);
    repeat (15) @(posedge clk);
    core_reset();
    di_gnt_rate = 100;
    cmd_rate = 100;
    check_first_access("reset in a DI write");
    gen_di_write(8);
    gen_read(4, 8);
    drain("reset in a DI write");

    // a long stray run saturates its count
    gen_data(1100);
    send(cmd_header(OP_REG_READ, 10'd1, 13'd3));
    drain("saturation");

    $display("SUMMARY %0d command words, %0d drop reports, %0d event packets, %0d port_hold pulses, %0d pc strobes",
             cmd_stream.size(), drop_reports, evt_packets, hold_pulses, pc_strobes);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // overall time limit
  initial begin
    #50000000;
    $display("FAIL (time limit)");
    $finish;
  end

endmodule
