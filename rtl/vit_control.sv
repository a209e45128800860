// Sequencer of one rate's decode: preset and first branch metrics, the
// trellis at 32 cycles per double step with its pipeline stages, the
// tracebacks after every twelfth double step, the post pass and the packet.
// The stream counters (double step modulo 128 and 12, steps not yet final)
// persist between decodes so that a continuous stream carries on.
module vit_control (
  input  logic       clk,
  input  logic       rst_n,

  // one rate of a request
  input  logic       go,
  input  logic [1:0] rate,
  input  logic       bank,
  input  logic       cont,
  input  logic       new_stream,

  // branch metrics
  output logic       burst_start,
  output logic [7:0] burst_base,
  output logic [7:0] burst_words,
  output logic       burst_to_table,
  output logic       table_load,

  // metric memory
  output logic       sm_read_en,
  output logic [7:0] sm_read_addr,
  output logic       read_first_step,
  output logic       read_after_preset,
  output logic       preset_en,
  output logic [4:0] preset_word,
  output logic       preset_zero,

  // pipeline stages
  output logic       acs_valid,
  output logic [4:0] acs_cycle,
  output logic       load_valid,
  output logic [4:0] load_cycle,
  output logic       write_valid,
  output logic [4:0] write_cycle,
  output logic [6:0] write_step,

  // traceback
  input  logic [7:0] best_state,
  input  logic       traceback_busy,
  output logic       traceback_start,
  output logic [7:0] traceback_state,
  output logic [6:0] traceback_step,
  output logic [5:0] traceback_length,
  output logic       traceback_history,

  // post pass
  output logic       post_start,
  output logic [7:0] post_first_step,
  output logic [7:0] post_steps,
  output logic [7:0] post_info_bits,
  output logic [7:0] post_checked_bits,
  input  logic       post_done,

  // bit buffer word port
  input  logic [4:0] post_word_byte,
  input  logic [4:0] packet_word_byte,
  output logic [4:0] word_byte,

  // packet
  output logic       packet_start,
  output logic [7:0] packet_bit_count,
  output logic [4:0] packet_first_byte,
  output logic [1:0] decode_rate,
  output logic       decode_bank,
  output logic       decode_cont,
  output logic       crc_present,
  input  logic       packet_done
);

  localparam int LAST_STAGE = 7;
  localparam logic [5:0] TRACE_DEPTH = 6'd32;

  typedef enum logic [2:0] {
    IDLE,
    PRESET,
    TRELLIS,
    FINISH,
    POST,
    PACKET
  } phase_t;

  phase_t     phase;
  logic [4:0] cycle;
  logic [6:0] double_step;
  logic [6:0] last_double_step;
  logic       read_region;
  logic       continuing;
  logic       final_started;

  // stream counters
  logic [6:0] stream_step;
  logic [3:0] stream_phase;
  logic [5:0] pending;
  logic [6:0] final_step;
  logic       none_final;
  logic [6:0] frame_first_step;
  logic [6:0] frame_first_final;
  logic [6:0] frame_final;

  // frame sizes
  logic [7:0] info_bits;
  logic [7:0] crc_bits;

  assign last_double_step = 7'(7'd96 >> decode_rate);

  always_comb begin
    case (decode_rate)
      2'd0: begin
        info_bits = 8'd172;
        crc_bits = 8'd12;
      end
      2'd1: begin
        info_bits = 8'd80;
        crc_bits = 8'd8;
      end
      2'd2: begin
        info_bits = 8'd40;
        crc_bits = 8'd0;
      end
      default: begin
        info_bits = 8'd16;
        crc_bits = 8'd0;
      end
    endcase
  end

  // stage pipeline: read, capture, ACS, regroup load, best stages, write
  logic [LAST_STAGE:1] stage_valid;
  logic [4:0] stage_cycle [1:LAST_STAGE];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 1; i <= LAST_STAGE; i++) begin
        stage_valid[i] <= 1'b0;
        stage_cycle[i] <= '0;
      end
    end else begin
      stage_valid[1] <= sm_read_en;
      stage_cycle[1] <= cycle;
      for (int i = 2; i <= LAST_STAGE; i++) begin
        stage_valid[i] <= stage_valid[i - 1];
        stage_cycle[i] <= stage_cycle[i - 1];
      end
    end
  end

  assign acs_valid = stage_valid[2];
  assign acs_cycle = stage_cycle[2];
  assign load_valid = stage_valid[3];
  assign load_cycle = stage_cycle[3];
  assign write_valid = stage_valid[7];
  assign write_cycle = stage_cycle[7];
  assign write_step = stream_step;

  // A double step has its best state and its last decisions in stage 7.
  logic       step_start;
  logic       step_end;
  logic       trace_now;
  logic       trace_final;
  logic [5:0] trace_count;
  logic [5:0] made_final;

  assign step_start = stage_valid[6] & (stage_cycle[6] == 5'd0);
  assign step_end = stage_valid[7] & (stage_cycle[7] == 5'd31);
  assign trace_now = step_end & (stream_phase == 4'd0);
  assign trace_final = ~decode_cont & (phase == FINISH);
  assign trace_count = pending + 6'd1;

  always_comb begin
    if (trace_final) begin
      made_final = trace_count;
    end else if (trace_count > TRACE_DEPTH) begin
      made_final = trace_count - TRACE_DEPTH;
    end else begin
      made_final = '0;
    end
  end

  assign traceback_start = trace_now;
  assign traceback_state = trace_final ? 8'd0 : best_state;
  assign traceback_step = stream_step;
  assign traceback_length = trace_count;
  assign traceback_history = decode_cont & none_final;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stream_step <= '0;
      stream_phase <= '0;
      pending <= '0;
      final_step <= '0;
      none_final <= 1'b1;
      frame_first_step <= '0;
      frame_first_final <= '0;
      frame_final <= '0;
    end else if (go) begin
      if (!cont || new_stream) begin
        stream_step <= '0;
        stream_phase <= '0;
        pending <= '0;
        final_step <= '0;
        none_final <= 1'b1;
        frame_first_step <= '0;
        frame_first_final <= '0;
      end else begin
        frame_first_step <= stream_step;
        frame_first_final <= final_step;
      end
      frame_final <= '0;
    end else begin
      if (step_start) begin
        stream_step <= stream_step + 7'd1;
        stream_phase <= (stream_phase == 4'd11) ? 4'd0 : stream_phase + 4'd1;
      end
      if (step_end) begin
        if (trace_now) begin
          pending <= trace_count - made_final;
          final_step <= final_step + 7'(made_final);
          frame_final <= frame_final + 7'(made_final);
          if (made_final != 6'd0) begin
            none_final <= 1'b0;
          end
        end else begin
          pending <= trace_count;
        end
      end
    end
  end

  // phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      cycle <= '0;
      double_step <= '0;
      read_region <= 1'b0;
      continuing <= 1'b0;
      final_started <= 1'b0;
      decode_rate <= '0;
      decode_bank <= 1'b0;
      decode_cont <= 1'b0;
      post_start <= 1'b0;
      packet_start <= 1'b0;
    end else begin
      post_start <= 1'b0;
      packet_start <= 1'b0;
      case (phase)
        IDLE: begin
          if (go) begin
            phase <= PRESET;
            cycle <= '0;
            double_step <= '0;
            read_region <= 1'b0;
            continuing <= cont & ~new_stream;
            final_started <= 1'b0;
            decode_rate <= rate;
            decode_bank <= bank;
            decode_cont <= cont;
          end
        end
        PRESET: begin
          cycle <= cycle + 5'd1;
          if (cycle == 5'd31) begin
            phase <= TRELLIS;
            double_step <= 7'd1;
          end
        end
        TRELLIS: begin
          cycle <= cycle + 5'd1;
          if (cycle == 5'd31) begin
            read_region <= ~read_region;
            if (double_step == last_double_step) begin
              phase <= FINISH;
            end else begin
              double_step <= double_step + 7'd1;
            end
          end
        end
        FINISH: begin
          if (trace_now) begin
            final_started <= 1'b1;
          end
          if (final_started && !traceback_busy) begin
            phase <= POST;
            post_start <= 1'b1;
          end
        end
        POST: begin
          if (post_done) begin
            phase <= PACKET;
            packet_start <= 1'b1;
          end
        end
        default: begin
          if (packet_done) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // branch metric bursts: the next double step's 2R words, or the whole bank
  logic [7:0] step_words;

  assign step_words = 8'(8'd2 << decode_rate);

  always_comb begin
    burst_start = 1'b0;
    burst_base = '0;
    burst_words = step_words;
    burst_to_table = 1'b1;
    if (phase == PRESET && cycle == 5'd0) begin
      burst_start = 1'b1;
    end
    if (phase == TRELLIS && cycle == 5'd0 && double_step != last_double_step) begin
      burst_start = 1'b1;
      burst_base = 8'({1'b0, double_step} << ({1'b0, decode_rate} + 3'd1));
    end
    if (post_start) begin
      burst_start = 1'b1;
      burst_words = 8'd192;
      burst_to_table = 1'b0;
    end
  end

  assign table_load = (phase == TRELLIS) & (cycle == 5'd1);

  // metric memory
  assign sm_read_en = (phase == TRELLIS);
  assign sm_read_addr = {2'b00, read_region, cycle};
  assign read_first_step = (double_step == 7'd1);
  assign read_after_preset = ~continuing;
  assign preset_en = (phase == PRESET) & ~continuing;
  assign preset_word = cycle;
  assign preset_zero = decode_cont;

  // post pass and packet
  assign post_first_step = decode_cont ? {frame_first_step, 1'b0} : 8'd0;
  assign post_steps = 8'(8'd192 >> decode_rate);
  assign post_info_bits = info_bits;
  assign post_checked_bits = decode_cont ? 8'd0 : info_bits + crc_bits;
  always_comb begin
    if (post_start) begin
      word_byte = frame_first_step[6:2] - 5'd1;
    end else if (phase == POST) begin
      word_byte = post_word_byte;
    end else begin
      word_byte = packet_word_byte;
    end
  end

  assign packet_bit_count = decode_cont ? {frame_final, 1'b0} : info_bits + crc_bits;
  assign packet_first_byte = decode_cont ? frame_first_final[6:2] : 5'd0;
  assign crc_present = ~decode_cont & (decode_rate[1] == 1'b0);

endmodule
