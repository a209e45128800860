// Local time of one finger, its short PN generator and the slew control,
// on the free clock so that a finger keeps its place while it is disabled.
// Each popped sample steps the local time by 1, or by 0 or 2 while the finger
// slews to an assigned offset or takes a DLL step, and registers the chip
// events of the new local time for the datapath. The offset and the status
// bits are piped to the combiner's stage, four edges after the FIFO read.
module finger_timing (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [19:0] tb_time,

  input  logic        enable,
  input  logic        dll_enable,
  input  logic [5:0]  walsh_code,
  input  logic        assign_write,
  input  logic [19:0] target,
  input  logic        locked,
  input  logic        dll_advance,
  input  logic        dll_retard,

  output logic        chip_boundary,
  output logic        chip_ontime,
  output logic        chip_first,
  output logic        chip_last,
  output logic        walsh_bit,
  output logic        pn_i,
  output logic        pn_q,
  output logic        pn_prev_i,
  output logic        pn_prev_q,
  output logic [10:0] symbol_number,

  output logic        slewing,
  output logic [19:0] offset,
  output logic        eligible_early,
  output logic        combined,
  output logic        present
);

  typedef enum logic [1:0] {ASSIGN_IDLE, ASSIGN_FIRST, ASSIGN_SECOND} assign_state_t;

  assign_state_t assign_state;

  logic [19:0] local_time;
  logic signed [20:0] distance;
  logic        dll_request_advance;
  logic        dll_request_retard;

  logic [1:0]  step;
  logic [19:0] time_sum;
  logic [19:0] time_next;
  logic [2:0]  phase_next;
  logic        boundary_next;
  logic        ontime_next;
  logic [5:0]  chip_next;

  logic [20:0] offset_diff;
  logic [19:0] offset_now;
  logic signed [21:0] distance_raw;
  logic signed [20:0] distance_wrapped;

  logic [14:0] pn_chip_index;
  logic        pn_step;

  logic        eligible_sample;
  logic        present_sample;
  logic        combined_second;
  logic        present_second;
  logic        combined_third;
  logic        present_third;

  assign slewing = (assign_state != ASSIGN_IDLE) || (distance != '0);

  // step of the next sample
  always_comb begin
    step = 2'd1;
    if (assign_state == ASSIGN_IDLE && distance != '0) begin
      step = distance[20] ? 2'd2 : 2'd0;
    end else if (!slewing && enable && dll_enable && dll_request_advance) begin
      step = 2'd2;
    end else if (!slewing && enable && dll_enable && dll_request_retard) begin
      step = 2'd0;
    end
  end

  // The modulus 786,432 is 0xC0000 and the sum stays below 0xC0002, so the
  // wrap only clears bits 19 and 18.
  assign time_sum = local_time + {18'd0, step};
  assign time_next = (time_sum[19] & time_sum[18]) ? {2'b00, time_sum[17:0]} : time_sum;

  assign phase_next = time_next[2:0];
  assign chip_next = time_next[8:3];
  assign boundary_next = (step == 2'd1 && phase_next == 3'd0) || (step == 2'd2 && phase_next[2:1] == 2'b00);
  assign ontime_next = (step == 2'd1 && phase_next == 3'd4) || (step == 2'd2 && phase_next[2:1] == 2'b10);

  // Offset of the latest sample. The modulus 786,432 is 0xC0000, so adding
  // or subtracting it only changes the bits from 18 up.
  assign offset_diff = {1'b0, tb_time} - {1'b0, local_time};
  assign offset_now = offset_diff[20] ? {offset_diff[19:18] + 2'b11, offset_diff[17:0]} : offset_diff[19:0];

  // distance to the target, wrapped into -393,216 .. 393,215
  assign distance_raw = 22'(signed'({2'b00, target})) - 22'(distance);
  always_comb begin
    if (distance_raw >= 22'sd393216) begin
      distance_wrapped = {3'(distance_raw[21:18] - 4'd3), distance_raw[17:0]};
    end else if (distance_raw < -22'sd393216) begin
      distance_wrapped = {3'(distance_raw[21:18] + 4'd3), distance_raw[17:0]};
    end else begin
      distance_wrapped = 21'(distance_raw);
    end
  end

  // local time and chip events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_time <= '0;
      chip_boundary <= 1'b0;
      chip_ontime <= 1'b0;
      chip_first <= 1'b0;
      chip_last <= 1'b0;
      walsh_bit <= 1'b0;
      symbol_number <= '0;
    end else if (smp_valid) begin
      local_time <= time_next;
      chip_boundary <= boundary_next;
      chip_ontime <= ontime_next;
      chip_first <= (chip_next == 6'd0);
      chip_last <= (chip_next == 6'd63);
      walsh_bit <= ^(walsh_code & chip_next);
      if (ontime_next && chip_next == 6'd63) begin
        symbol_number <= time_next[19:9];
      end
    end
  end

  // short PN of the chip of the local time
  assign pn_step = smp_valid & boundary_next;

  short_pn_gen u_short_pn (
    .clk        (clk),
    .rst_n      (rst_n),
    .step       (pn_step),
    .chip_index (pn_chip_index),
    .pn_i       (pn_i),
    .pn_q       (pn_q)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pn_prev_i <= 1'b0;
      pn_prev_q <= 1'b0;
    end else if (pn_step) begin
      pn_prev_i <= pn_i;
      pn_prev_q <= pn_q;
    end
  end

  // DLL steps wait for the next sample, which takes or drops them
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dll_request_advance <= 1'b0;
      dll_request_retard <= 1'b0;
    end else if (dll_advance || dll_retard) begin
      dll_request_advance <= dll_advance;
      dll_request_retard <= dll_retard;
    end else if (smp_valid || !enable) begin
      dll_request_advance <= 1'b0;
      dll_request_retard <= 1'b0;
    end
  end

  // assignment: snapshot the offset, compute the distance, then slew
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assign_state <= ASSIGN_IDLE;
      distance <= '0;
    end else if (assign_write) begin
      assign_state <= ASSIGN_FIRST;
    end else if (smp_valid) begin
      case (assign_state)
        ASSIGN_FIRST: begin
          distance <= signed'({1'b0, offset_now});
          assign_state <= ASSIGN_SECOND;
        end
        ASSIGN_SECOND: begin
          distance <= distance_wrapped;
          assign_state <= ASSIGN_IDLE;
        end
        default: begin
          if (distance[20]) begin
            distance <= distance + 21'sd1;
          end else if (distance != '0) begin
            distance <= distance - 21'sd1;
          end
        end
      endcase
    end
  end

  // status of each sample, aligned with the datapath stages
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eligible_sample <= 1'b0;
      present_sample <= 1'b0;
      offset <= '0;
      eligible_early <= 1'b0;
      combined_second <= 1'b0;
      present_second <= 1'b0;
      combined_third <= 1'b0;
      present_third <= 1'b0;
      combined <= 1'b0;
      present <= 1'b0;
    end else begin
      if (smp_valid) begin
        eligible_sample <= enable & locked & ~slewing;
        present_sample <= enable & ~slewing;
      end
      offset <= offset_now;
      eligible_early <= eligible_sample;
      combined_second <= eligible_sample && (offset_now < 20'd2048);
      present_second <= present_sample;
      combined_third <= combined_second;
      present_third <= present_second;
      combined <= combined_third;
      present <= present_third;
    end
  end

endmodule
