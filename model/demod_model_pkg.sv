// Reference model of what the port contract fixes outside the units: command
// and result packets with their parity, the parser's handling of malformed
// input, the global registers, system time and the receive FIFO as seen at
// the pins.
package demod_model_pkg;

  // stream formats
  localparam bit [2:0] CMD_SYNC = 3'b101;
  localparam bit [3:0] RES_SYNC = 4'b1010;

  localparam int OP_REG_WRITE = 1;
  localparam int OP_REG_READ = 2;
  localparam int OP_DI_WRITE = 3;
  localparam int OP_DI_READ = 4;
  localparam int OP_SE_READ = 5;

  localparam int TYPE_REG_REPLY = 1;
  localparam int TYPE_DI_REPLY = 2;
  localparam int TYPE_SE_REPLY = 3;
  localparam int TYPE_FRAME = 4;
  localparam int TYPE_SEARCH = 5;
  localparam int TYPE_EVENT = 6;

  localparam int MAX_LENGTH = 512;
  localparam int REG_WORDS = 128;
  localparam int DI_WORDS = 512;
  localparam int SE_WORDS = 512;

  // system time
  localparam int TIME_MODULUS = 786432;
  localparam int SAMPLES_PER_CHIP = 8;
  localparam int SAMPLES_PER_SYMBOL = 512;
  localparam int SAMPLES_PER_PCG = 12288;
  localparam int SAMPLES_PER_FRAME = 196608;
  localparam int SAMPLES_PER_ROLL = 262144;

  // receive FIFO
  localparam int FIFO_DEPTH = 32;
  localparam int FIFO_RESUME_LOSS = 4;

  // global registers
  localparam int REG_ID = 8'h00;
  localparam int REG_STATUS = 8'h01;
  localparam int REG_EVENT_ENABLE = 8'h02;
  localparam int REG_DROP_COUNT = 8'h03;
  localparam int REG_SYSTIME = 8'h04;
  localparam int REG_OVERFLOW_COUNT = 8'h05;
  localparam bit [30:0] ID_VALUE = 31'h0DE70001;

  localparam int STATUS_OVERFLOW = 0;
  localparam int STATUS_RX_RESET = 1;
  localparam int STATUS_TIMING_LOST = 2;
  localparam int STATUS_CMD_DROP = 3;
  localparam int STATUS_ON_PLL = 4;
  localparam int STATUS_SEARCHER_BUSY = 5;
  localparam int STATUS_DECODER_BUSY = 6;

  // event word
  localparam int EVENT_OVERFLOW = 0;
  localparam int EVENT_RX_RESET = 1;
  localparam int EVENT_TIMING_LOST = 2;
  localparam int EVENT_CMD_DROP = 3;
  localparam int EVENT_WORDS_SATURATION = 1023;

  // Headers carry odd parity over all 32 bits.
  function automatic bit odd_parity_ok(input bit [31:0] word);
    return ^word;
  endfunction

  function automatic bit [31:0] with_parity(input bit [31:1] fields, input bit flip);
    bit [31:0] word;
    word = {fields, 1'b0};
    word[0] = ~(^fields) ^ flip;
    return word;
  endfunction

  function automatic bit [31:0] cmd_header_raw(input bit flag, input bit [2:0] sync, input int opcode,
                                                input int length, input int address, input bit bad_parity);
    bit [31:1] fields;
    fields = {flag, sync, opcode[3:0], length[9:0], address[12:0]};
    return with_parity(fields, bad_parity);
  endfunction

  function automatic bit [31:0] cmd_header(input int opcode, input int length, input int address);
    return cmd_header_raw(1'b1, CMD_SYNC, opcode, length, address, 1'b0);
  endfunction

  function automatic bit [31:0] data_word(input bit [30:0] value);
    return {1'b0, value};
  endfunction

  function automatic int window_words(input int opcode);
    case (opcode)
      OP_REG_WRITE, OP_REG_READ: return REG_WORDS;
      OP_DI_WRITE, OP_DI_READ: return DI_WORDS;
      OP_SE_READ: return SE_WORDS;
      default: return 0;
    endcase
  endfunction

  function automatic bit is_write(input int opcode);
    return opcode == OP_REG_WRITE || opcode == OP_DI_WRITE;
  endfunction

  function automatic int reply_type(input int opcode);
    case (opcode)
      OP_REG_READ: return TYPE_REG_REPLY;
      OP_DI_READ: return TYPE_DI_REPLY;
      OP_SE_READ: return TYPE_SE_REPLY;
      default: return 0;
    endcase
  endfunction

  // Acceptance rule for a command header.
  function automatic bit cmd_header_ok(input bit [31:0] word);
    int opcode;
    int length;
    int address;
    opcode = int'(word[27:24]);
    length = int'(word[23:14]);
    address = int'(word[13:1]);
    if (!word[31] || word[30:28] != CMD_SYNC || !odd_parity_ok(word))
      return 0;
    if (window_words(opcode) == 0)
      return 0;
    if (length < 1 || length > MAX_LENGTH)
      return 0;
    return address + length <= window_words(opcode);
  endfunction

  function automatic bit [31:0] res_header(input int packet_type, input int length, input int tag);
    bit [31:1] fields;
    fields = {RES_SYNC, packet_type[3:0], length[9:0], tag[12:0]};
    return with_parity(fields, 1'b0);
  endfunction

  // Empty string when the word is a well-formed result header.
  function automatic string res_header_error(input bit [31:0] word);
    int packet_type;
    packet_type = int'(word[27:24]);
    if (word[31:28] != RES_SYNC)
      return $sformatf("result header %08h has sync %h", word, word[31:28]);
    if (!odd_parity_ok(word))
      return $sformatf("result header %08h has even parity", word);
    if (packet_type < TYPE_REG_REPLY || packet_type > TYPE_EVENT)
      return $sformatf("result header %08h has type %0d", word, packet_type);
    return "";
  endfunction

  // Parser actions, in stream order. A REPORT comes before the accepted
  // header that ends a run of dropped words or follows a cut.
  typedef enum int {ACT_NONE, ACT_REG_WRITE, ACT_DI_WRITE, ACT_READ, ACT_REPORT} action_kind_t;

  typedef struct {
    action_kind_t kind;
    int opcode;
    int address;
    int length;
    bit [30:0] data;
    int dropped_words;
    int bad_packets;
  } cmd_action_t;

  class cmd_parser_model;
    bit open;
    int open_opcode;
    int next_address;
    int remaining;
    int pending_words;
    int pending_packets;
    int total_words;
    int total_packets;

    function new();
      reset();
    endfunction

    // rst_n clears the parser, and the chip's source restarts with a header.
    function void reset();
      open = 0;
      open_opcode = 0;
      next_address = 0;
      remaining = 0;
      pending_words = 0;
      pending_packets = 0;
      total_words = 0;
      total_packets = 0;
    endfunction

    function void push(input bit [31:0] word, ref cmd_action_t actions[$]);
      cmd_action_t act;
      act = '{kind: ACT_NONE, opcode: 0, address: 0, length: 0, data: '0, dropped_words: 0, bad_packets: 0};
      if (word[31]) begin
        if (open && remaining > 0) begin
          pending_packets++;
          total_packets++;
        end
        open = 0;
        if (cmd_header_ok(word)) begin
          if (pending_words > 0 || pending_packets > 0) begin
            act.kind = ACT_REPORT;
            act.dropped_words = pending_words;
            act.bad_packets = pending_packets;
            actions.push_back(act);
            pending_words = 0;
            pending_packets = 0;
          end
          act.kind = ACT_NONE;
          act.opcode = int'(word[27:24]);
          act.address = int'(word[13:1]);
          act.length = int'(word[23:14]);
          if (is_write(act.opcode)) begin
            open = 1;
            open_opcode = act.opcode;
            next_address = act.address;
            remaining = act.length;
          end else begin
            act.kind = ACT_READ;
            actions.push_back(act);
          end
        end else begin
          pending_words++;
          pending_packets++;
          total_words++;
          total_packets++;
        end
      end else if (open && remaining > 0) begin
        act.kind = (open_opcode == OP_REG_WRITE) ? ACT_REG_WRITE : ACT_DI_WRITE;
        act.opcode = open_opcode;
        act.address = next_address;
        act.length = 1;
        act.data = word[30:0];
        actions.push_back(act);
        next_address++;
        remaining--;
        if (remaining == 0)
          open = 0;
      end else begin
        pending_words++;
        total_words++;
      end
    endfunction
  endclass

  // Global registers as a read sees them. Counters that the bench cannot
  // predict to the sample (SYSTIME, OVERFLOW_COUNT) and the live status bits
  // are masked by the caller.
  class global_reg_model;
    bit [3:0] status_sticky;
    bit [3:0] event_enable;
    int words_dropped;
    int packets_bad;

    function new();
      reset();
    endfunction

    function void reset();
      status_sticky = '0;
      event_enable = 4'b1011;
      words_dropped = 0;
      packets_bad = 0;
    endfunction

    // One run of dropped words adds at most 1,023, as the event word counts.
    function void report_drops(input int words, input int packets);
      if (words > EVENT_WORDS_SATURATION)
        words = EVENT_WORDS_SATURATION;
      words_dropped = (words_dropped + words > 65535) ? 65535 : words_dropped + words;
      packets_bad = (packets_bad + packets > 32767) ? 32767 : packets_bad + packets;
      if (words > 0 || packets > 0)
        status_sticky[STATUS_CMD_DROP] = 1;
    endfunction

    // Overflow and receive reset also set timing lost, which is a W1C bit
    // of its own in STATUS.
    function void timing_event(input int status_bit);
      status_sticky[status_bit] = 1;
      status_sticky[STATUS_TIMING_LOST] = 1;
    endfunction

    function void write(input int address, input bit [30:0] value);
      case (address)
        REG_STATUS: status_sticky &= ~value[3:0];
        REG_EVENT_ENABLE: event_enable = {value[3], 1'b0, value[1:0]};
        REG_DROP_COUNT: begin
          words_dropped = 0;
          packets_bad = 0;
        end
        default: ;
      endcase
    endfunction

    function bit [30:0] read(input int address);
      case (address)
        REG_ID: return ID_VALUE;
        REG_STATUS: return {27'd0, status_sticky};
        REG_EVENT_ENABLE: return {27'd0, event_enable[3], event_enable[0] | event_enable[1], event_enable[1:0]};
        REG_DROP_COUNT: return {packets_bad[14:0], words_dropped[15:0]};
        default: return '0;
      endcase
    endfunction

    // Bits that a read compares; live fields are left to the caller.
    function bit [30:0] read_mask(input int address);
      case (address)
        REG_STATUS: return 31'h0000000F;
        REG_SYSTIME, REG_OVERFLOW_COUNT: return '0;
        default: return '1;
      endcase
    endfunction
  endclass

  // A difference of system times, folded into -393,216 to 393,215.
  function automatic int time_signed(input longint value);
    longint folded;
    folded = ((value % TIME_MODULUS) + TIME_MODULUS) % TIME_MODULUS;
    return int'((folded >= TIME_MODULUS / 2) ? folded - TIME_MODULUS : folded);
  endfunction

  // Receive FIFO seen from the pins: samples written while the core does not
  // pop are lost once the FIFO is full. The count of lost samples for a stop
  // of the core clock is exact up to the samples held in the pointer
  // synchronisers, which the caller allows for.
  function automatic int fifo_samples_lost(input int written_while_stopped, input int held_before);
    int room;
    room = FIFO_DEPTH - held_before;
    return (written_while_stopped > room) ? written_while_stopped - room : 0;
  endfunction

endpackage
