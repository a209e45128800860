// Decoder registers, decode request queue and continuous stream state, on the
// free clock. Requests come from frame_start and from DEC_CMD writes; one runs
// and one may wait. Each enabled rate of a running request is handed to the
// decoder core in turn, and the core's clock gate is open while one runs.
module decoder_regs (
  input  logic        clk,
  input  logic        rst_n,

  // register bus
  input  logic        reg_wr_en,
  input  logic        reg_rd_en,
  input  logic [7:0]  reg_addr,
  input  logic [30:0] reg_wdata,
  output logic [30:0] reg_rdata,

  // combiner requests
  input  logic        frame_start,
  input  logic        frame_bank,
  input  logic [3:0]  frame_rates,
  input  logic        frame_cont,

  // decoder core
  output logic        core_enable,
  output logic        go,
  output logic [1:0]  go_rate,
  output logic        go_bank,
  output logic        go_cont,
  output logic        go_new_stream,
  output logic [7:0]  go_tag,
  input  logic        packet_done,
  input  logic        packet_crc_failed,

  output logic        busy
);

  import demod_pkg::*;

  localparam logic [7:0] ADDR_CTRL = REG_BASE_DECODER;
  localparam logic [7:0] ADDR_CMD = REG_BASE_DECODER + 8'h01;
  localparam logic [7:0] ADDR_STATUS = REG_BASE_DECODER + 8'h02;
  localparam logic [7:0] ADDR_OVERRUN = REG_BASE_DECODER + 8'h03;
  localparam logic [7:0] ADDR_PACKETS = REG_BASE_DECODER + 8'h04;
  localparam logic [7:0] ADDR_FRAME_TAG = REG_BASE_DECODER + 8'h05;
  localparam logic [7:0] ADDR_STREAM = REG_BASE_DECODER + 8'h06;

  // registers
  logic        frame_start_enable;
  logic [13:0] command;  // DEC_CMD bits 15:8 and 5:0
  logic [15:0] overrun_count;
  logic [15:0] packet_count;
  logic [14:0] crc_fail_count;
  logic [7:0]  frame_tag;
  logic        stream_open;
  logic [1:0]  stream_rate;

  // requests
  typedef struct packed {
    logic [3:0] rates;
    logic       bank;
    logic       cont;
    logic [7:0] tag;
  } request_t;

  logic     active;
  request_t running;
  logic     pending;
  request_t waiting;

  logic     write_ctrl;
  logic     write_cmd;
  logic     write_overrun;
  logic     write_packets;
  logic     write_frame_tag;
  logic     write_stream;

  assign write_ctrl = reg_wr_en & (reg_addr == ADDR_CTRL);
  assign write_cmd = reg_wr_en & (reg_addr == ADDR_CMD);
  assign write_overrun = reg_wr_en & (reg_addr == ADDR_OVERRUN);
  assign write_packets = reg_wr_en & (reg_addr == ADDR_PACKETS);
  assign write_frame_tag = reg_wr_en & (reg_addr == ADDR_FRAME_TAG);
  assign write_stream = reg_wr_en & (reg_addr == ADDR_STREAM);

  logic     combiner_pulse;
  logic     combiner_request;
  logic     command_request;
  request_t combiner_fields;
  request_t command_fields;

  assign combiner_pulse = frame_start & frame_start_enable;
  assign combiner_request = combiner_pulse & (frame_rates != 4'd0);
  assign command_request = write_cmd & (reg_wdata[3:0] != 4'd0);
  assign combiner_fields = '{rates: frame_rates, bank: frame_bank, cont: frame_cont, tag: frame_tag};
  assign command_fields = '{rates: reg_wdata[3:0], bank: reg_wdata[4], cont: reg_wdata[5],
                            tag: reg_wdata[15:8]};

  // Lowest enabled rate first; continuous mode decodes that one only.
  function automatic logic [1:0] first_rate(input logic [3:0] rates);
    if (rates[0]) begin
      return 2'd0;
    end
    if (rates[1]) begin
      return 2'd1;
    end
    if (rates[2]) begin
      return 2'd2;
    end
    return 2'd3;
  endfunction

  // queue, in order: the running decode's next rate or its end, then the
  // combiner's request, then the command's
  logic     rate_finished;
  logic     request_finished;
  logic     slot_active;
  logic     slot_pending;
  logic     start_request;
  request_t start_fields;
  logic     start_next_rate;
  logic     queue_combiner;
  logic     queue_command;
  logic     drop_combiner;
  logic     drop_command;
  logic [3:0] rates_left;

  assign rates_left = running.rates & ~(4'd1 << go_rate);
  assign rate_finished = active & packet_done;
  assign request_finished = rate_finished & (running.cont | (rates_left == 4'd0));
  assign start_next_rate = rate_finished & ~request_finished;

  always_comb begin
    slot_active = active & ~request_finished;
    slot_pending = pending;
    start_request = 1'b0;
    start_fields = waiting;
    queue_combiner = 1'b0;
    queue_command = 1'b0;
    drop_combiner = 1'b0;
    drop_command = 1'b0;
    if (!slot_active && slot_pending) begin
      start_request = 1'b1;
      slot_active = 1'b1;
      slot_pending = 1'b0;
    end
    if (combiner_request) begin
      if (!slot_active) begin
        start_request = 1'b1;
        start_fields = combiner_fields;
        slot_active = 1'b1;
      end else if (!slot_pending) begin
        queue_combiner = 1'b1;
        slot_pending = 1'b1;
      end else begin
        drop_combiner = 1'b1;
      end
    end
    if (command_request) begin
      if (!slot_active) begin
        start_request = 1'b1;
        start_fields = command_fields;
        slot_active = 1'b1;
      end else if (!slot_pending) begin
        queue_command = 1'b1;
        slot_pending = 1'b1;
      end else begin
        drop_command = 1'b1;
      end
    end
  end

  // stream decision for the rate that starts
  logic [1:0] start_rate;
  logic       start_cont;
  logic       start_new_stream;

  assign start_rate = start_request ? first_rate(start_fields.rates) : first_rate(rates_left);
  assign start_cont = start_request ? start_fields.cont : running.cont;
  assign start_new_stream = start_cont & ~(stream_open & (stream_rate == start_rate));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      running <= '0;
      pending <= 1'b0;
      waiting <= '0;
      go <= 1'b0;
      go_rate <= '0;
      go_bank <= 1'b0;
      go_cont <= 1'b0;
      go_new_stream <= 1'b0;
      go_tag <= '0;
      stream_open <= 1'b0;
      stream_rate <= '0;
    end else begin
      go <= start_request | start_next_rate;
      active <= slot_active;
      pending <= slot_pending;
      if (queue_combiner) begin
        waiting <= combiner_fields;
      end
      if (queue_command) begin
        waiting <= command_fields;
      end
      if (start_request) begin
        running <= start_fields;
      end else if (start_next_rate) begin
        running.rates <= rates_left;
      end
      if (start_request || start_next_rate) begin
        go_rate <= start_rate;
        go_bank <= start_request ? start_fields.bank : running.bank;
        go_cont <= start_cont;
        go_new_stream <= start_new_stream;
        go_tag <= start_request ? start_fields.tag : running.tag;
        stream_open <= start_cont;
        stream_rate <= start_rate;
      end
      // A restart written in the same cycle acts after the start.
      if (write_stream && reg_wdata[0]) begin
        stream_open <= 1'b0;
      end
    end
  end

  // plain registers and counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start_enable <= 1'b0;
      command <= '0;
      overrun_count <= '0;
      packet_count <= '0;
      crc_fail_count <= '0;
      frame_tag <= '0;
    end else begin
      if (write_ctrl) begin
        frame_start_enable <= reg_wdata[0];
      end
      if (write_cmd) begin
        command <= {reg_wdata[15:8], reg_wdata[5:0]};
      end
      if (write_frame_tag) begin
        frame_tag <= reg_wdata[7:0];
      end else if (combiner_pulse) begin
        frame_tag <= frame_tag + 8'd1;
      end
      if (write_overrun) begin
        overrun_count <= '0;
      end else if ((drop_combiner || drop_command) && overrun_count != 16'hFFFF) begin
        overrun_count <= overrun_count + 16'd1;
      end
      if (write_packets) begin
        packet_count <= '0;
        crc_fail_count <= '0;
      end else if (rate_finished) begin
        if (packet_count != 16'hFFFF) begin
          packet_count <= packet_count + 16'd1;
        end
        if (packet_crc_failed && crc_fail_count != 15'h7FFF) begin
          crc_fail_count <= crc_fail_count + 15'd1;
        end
      end
    end
  end

  // read back
  logic [30:0] read_value;

  always_comb begin
    case (reg_addr)
      ADDR_CTRL: read_value = {30'd0, frame_start_enable};
      ADDR_CMD: read_value = {15'd0, command[13:6], 2'b00, command[5:0]};
      ADDR_STATUS: read_value = {24'd0, stream_rate, stream_open, go_rate, pending, active};
      ADDR_OVERRUN: read_value = {15'd0, overrun_count};
      ADDR_PACKETS: read_value = {crc_fail_count, packet_count};
      ADDR_FRAME_TAG: read_value = {23'd0, frame_tag};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= reg_rd_en ? read_value : 31'd0;
    end
  end

  assign core_enable = active;
  assign busy = active | pending;

endmodule
