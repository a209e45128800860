// Symbol combiner. Each combined finger adds its weighted symbol into a
// deskew buffer of eight entries indexed by symbol number; four symbols
// after a symbol ends in system time its entry is read out, descrambled with
// the long code, quantised and written to the deinterleaver. The long code,
// the power-control positions and the time-tracking decisions follow system
// time, and the power-control decision follows the fingers' last chips.
module combiner
  import demod_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_en,

  input  logic                    smp_valid,
  input  logic                    tb_valid,
  input  logic [19:0]             tb_time,
  input  logic                    tb_chip,
  input  logic                    tb_symbol,
  input  logic                    tb_pcg,
  input  logic                    tb_frame,

  input  logic                    reg_wr_en,
  input  logic                    reg_rd_en,
  input  logic [7:0]              reg_addr,
  input  logic [30:0]             reg_wdata,
  output logic [30:0]             reg_rdata,

  input  logic [3:0]              finger_end,
  input  logic [3:0][19:0]        finger_data,
  input  logic [3:0][10:0]        finger_number,
  input  logic [3:0]              finger_combined,
  input  logic [3:0]              finger_present,
  input  logic [3:0]              finger_eligible,
  input  logic [3:0][19:0]        finger_offset,
  output logic [3:0]              weight_shift,

  output logic                    slew_adv,
  output logic                    slew_ret,

  output logic                    sym_valid,
  output logic                    sym_bank,
  output logic [8:0]              sym_index,
  output logic [7:0]              sym_soft,
  output logic                    frame_start,
  output logic                    frame_bank,
  output logic [3:0]              frame_rates,
  output logic                    frame_cont,

  output logic                    pc_valid,
  output logic                    pc_decision,
  output logic                    pc_by_leave
);

  // registers
  logic [7:0]  control;
  logic [4:0]  soft_shift;
  logic [41:0] lc_mask;
  logic [41:0] lc_load_state;
  logic        lc_armed;
  logic [11:0] tracking_target;
  logic [7:0]  tracking_hysteresis;
  logic [3:0]  tracking_interval;
  logic [15:0] advance_count;
  logic [14:0] retard_count;
  logic [15:0] decision_count;
  logic        active;

  logic        hit;
  logic        combiner_enable;
  logic        pc_enable;
  logic        tracking_enable;

  // system-time pipeline
  logic        armed_sample;
  logic        lc_load;
  logic        lc_chip;
  logic        valid2;
  logic        symbol2;
  logic        pcg2;
  logic [10:0] number2;
  logic        valid3;
  logic        symbol3;
  logic [10:0] number3;
  logic        valid4;
  logic        symbol4;
  logic [10:0] number4;
  logic [7:0]  history;
  logic [3:0]  position;
  logic [10:0] pc_symbol_current;
  logic [10:0] pc_symbol_previous;
  logic        snapshot;
  logic        decision_sample;
  logic [8:0]  interval_mask;
  logic [3:0]  interval_limited;

  // deskew buffer
  logic signed [21:0] deskew [8];
  logic [3:0]  pending;
  logic [3:0]  request;
  logic [1:0]  select;
  logic [3:0]  select_mask;
  logic [2:0]  select_slot;
  logic signed [21:0] select_data;

  // read-out
  logic [3:0]  readout_pipe;
  logic [10:0] readout_symbol;
  logic [2:0]  readout_slot;
  logic signed [21:0] readout_value;
  logic        readout_scramble;
  logic        readout_pc;
  logic        readout_bank;
  logic [10:0] readout_frame_base;
  logic        out_valid;
  logic signed [22:0] out_value;
  logic        out_pc;
  logic [8:0]  out_index;
  logic        out_bank;
  logic [4:0]  shift_limited;
  logic signed [22:0] rounding;
  logic signed [22:0] rounded;
  logic [7:0]  soft_next;
  logic        active_next;
  logic        write_next;
  logic        frame_pending;

  assign hit = (reg_addr[7:4] == REG_BASE_COMBINER[7:4]);
  assign combiner_enable = control[0];
  assign pc_enable = control[1];
  assign tracking_enable = control[2];

  // register writes
  // These gates also open while rst_n is low. A simulator applies an
  // asynchronous reset at its falling edge, and the core reset can be low
  // from time 0, so the gated flops need clock edges to take their reset.
  logic clk_config;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (~rst_n | (reg_wr_en & hit)),
    .test_en   (test_en),
    .clk_gated (clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      control <= 8'h78;
      soft_shift <= 5'd8;
      weight_shift <= 4'd8;
      lc_mask <= '0;
      lc_load_state <= '0;
      tracking_target <= 12'd64;
      tracking_hysteresis <= 8'd8;
      tracking_interval <= 4'd0;
    end else begin
      case (reg_addr[3:0])
        4'h0: control <= reg_wdata[7:0];
        4'h1: begin
          soft_shift <= reg_wdata[4:0];
          weight_shift <= reg_wdata[11:8];
        end
        4'h2: lc_mask[30:0] <= reg_wdata[30:0];
        4'h3: lc_mask[41:31] <= reg_wdata[10:0];
        4'h4: lc_load_state[30:0] <= reg_wdata[30:0];
        4'h5: lc_load_state[41:31] <= reg_wdata[10:0];
        4'h7: begin
          tracking_target <= reg_wdata[11:0];
          tracking_hysteresis <= reg_wdata[19:12];
          tracking_interval <= reg_wdata[23:20];
        end
        default: ;
      endcase
    end
  end

  // long-code load, armed by a write and taken at the next frame boundary
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lc_armed <= 1'b0;
    end else if (reg_wr_en && hit && reg_addr[3:0] == 4'h6) begin
      lc_armed <= reg_wdata[0];
    end else if (lc_load) begin
      lc_armed <= 1'b0;
    end
  end

  // register reads, registered once for the whole rake
  always_comb begin
    reg_rdata = '0;
    if (reg_rd_en && hit) begin
      case (reg_addr[3:0])
        4'h0: reg_rdata = {23'd0, control};
        4'h1: reg_rdata = {19'd0, weight_shift, 3'd0, soft_shift};
        4'h2: reg_rdata = lc_mask[30:0];
        4'h3: reg_rdata = {20'd0, lc_mask[41:31]};
        4'h4: reg_rdata = lc_load_state[30:0];
        4'h5: reg_rdata = {20'd0, lc_load_state[41:31]};
        4'h6: reg_rdata = {30'd0, lc_armed};
        4'h7: reg_rdata = {7'd0, tracking_interval, tracking_hysteresis, tracking_target};
        4'h8: reg_rdata = {retard_count, advance_count};
        4'h9: reg_rdata = {14'd0, pc_decision, decision_count};
        4'hA: reg_rdata = {30'd0, active};
        default: reg_rdata = '0;
      endcase
    end
  end

  // The load flag is taken with each sample at its FIFO read, so a write
  // counts for the samples read after it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed_sample <= 1'b0;
    end else if (smp_valid) begin
      armed_sample <= lc_armed;
    end
  end

  assign lc_load = tb_valid & tb_chip & tb_frame & armed_sample;

  long_code_gen u_long_code (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_en    (test_en),
    .step       (tb_valid & tb_chip),
    .load       (lc_load),
    .load_state (lc_load_state),
    .mask       (lc_mask),
    .chip       (lc_chip)
  );

  // system time of each sample, e0+2 to e0+4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid2 <= 1'b0;
      symbol2 <= 1'b0;
      pcg2 <= 1'b0;
      number2 <= '0;
      valid3 <= 1'b0;
      symbol3 <= 1'b0;
      number3 <= '0;
      valid4 <= 1'b0;
      symbol4 <= 1'b0;
      number4 <= '0;
    end else begin
      valid2 <= tb_valid;
      symbol2 <= tb_valid & tb_symbol;
      pcg2 <= tb_valid & tb_pcg;
      if (tb_valid) begin
        number2 <= tb_time[19:9];
      end
      valid3 <= valid2;
      symbol3 <= symbol2;
      number3 <= number2;
      valid4 <= valid3;
      symbol4 <= symbol3;
      number4 <= number3;
    end
  end

  // scrambling bits and power-control positions
  assign position = {history[3'(number2 - 11'd1)], history[3'(number2 - 11'd2)], history[3'(number2 - 11'd3)], history[3'(number2 - 11'd4)]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      pc_symbol_current <= 11'd1600;
      pc_symbol_previous <= 11'd1600;
    end else begin
      if (symbol2) begin
        history[number2[2:0]] <= lc_chip;
      end
      if (pcg2) begin
        pc_symbol_previous <= pc_symbol_current;
        pc_symbol_current <= number2 + 11'(position);
      end
    end
  end

  // power control
  assign snapshot = symbol4 && (number4 == pc_symbol_current) && pc_enable;

  combiner_pc u_pc (
    .clk             (clk),
    .rst_n           (rst_n),
    .valid           (valid4),
    .snapshot        (snapshot),
    .snapshot_symbol (number4),
    .finger_end      (finger_end),
    .finger_data     (finger_data),
    .finger_number   (finger_number),
    .finger_combined (finger_combined),
    .finger_present  (finger_present),
    .pc_valid        (pc_valid),
    .pc_decision     (pc_decision),
    .pc_by_leave     (pc_by_leave),
    .decision_count  (decision_count)
  );

  // time tracking
  assign interval_limited = (tracking_interval > 4'd9) ? 4'd9 : tracking_interval;
  assign interval_mask = 9'((10'd1 << interval_limited) - 10'd1);
  assign decision_sample = tb_valid && tb_symbol && tracking_enable && ((tb_time[17:9] & interval_mask) == '0);

  combiner_tracking u_tracking (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_valid       (smp_valid),
    .decision_sample (decision_sample),
    .finger_eligible (finger_eligible),
    .finger_offset   (finger_offset),
    .target          (tracking_target),
    .hysteresis      (tracking_hysteresis),
    .slew_adv        (slew_adv),
    .slew_ret        (slew_ret),
    .advance_count   (advance_count),
    .retard_count    (retard_count)
  );

  // deskew buffer: one finger symbol per cycle, lowest finger first
  assign request = pending | (finger_end & finger_combined);

  always_comb begin
    select = 2'd0;
    if (request[0]) begin
      select = 2'd0;
    end else if (request[1]) begin
      select = 2'd1;
    end else if (request[2]) begin
      select = 2'd2;
    end else begin
      select = 2'd3;
    end
  end

  assign select_mask = (request != '0) ? (4'd1 << select) : 4'd0;
  assign select_slot = finger_number[select][2:0];
  assign select_data = 22'(signed'(finger_data[select]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else begin
      pending <= request & ~select_mask;
    end
  end

  logic clk_deskew;

  clock_gate u_deskew_gate (
    .clk       (clk),
    .enable    (~rst_n | (request != '0) | readout_pipe[3]),
    .test_en   (test_en),
    .clk_gated (clk_deskew)
  );

  always_ff @(posedge clk_deskew or negedge rst_n) begin
    if (!rst_n) begin
      for (int n = 0; n < 8; n++) begin
        deskew[n] <= '0;
      end
    end else begin
      if (request != '0) begin
        deskew[select_slot] <= deskew[select_slot] + select_data;
      end
      if (readout_pipe[3]) begin
        deskew[readout_slot] <= '0;
      end
    end
  end

  // read-out of symbol n - 5 at the boundary of symbol n, from e0+8
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_pipe <= '0;
      readout_symbol <= '0;
    end else begin
      readout_pipe <= {readout_pipe[2:0], symbol4};
      if (symbol4) begin
        readout_symbol <= (number4 >= 11'd5) ? number4 - 11'd5 : number4 + 11'd1531;
      end
    end
  end

  assign readout_slot = readout_symbol[2:0];
  assign readout_value = deskew[readout_slot];
  assign readout_scramble = history[readout_slot];
  assign readout_pc = pc_enable && (readout_symbol == pc_symbol_current || readout_symbol == pc_symbol_current + 11'd1
                                    || readout_symbol == pc_symbol_previous || readout_symbol == pc_symbol_previous + 11'd1);

  // frame of the symbol: its bank is the frame number's bit 0
  always_comb begin
    if (readout_symbol >= 11'd1152) begin
      readout_bank = 1'b1;
      readout_frame_base = 11'd1152;
    end else if (readout_symbol >= 11'd768) begin
      readout_bank = 1'b0;
      readout_frame_base = 11'd768;
    end else if (readout_symbol >= 11'd384) begin
      readout_bank = 1'b1;
      readout_frame_base = 11'd384;
    end else begin
      readout_bank = 1'b0;
      readout_frame_base = 11'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_value <= '0;
      out_pc <= 1'b0;
      out_index <= '0;
      out_bank <= 1'b0;
    end else begin
      out_valid <= readout_pipe[3];
      if (readout_pipe[3]) begin
        out_value <= readout_scramble ? -23'(readout_value) : 23'(readout_value);
        out_pc <= readout_pc;
        out_index <= 9'(readout_symbol - readout_frame_base);
        out_bank <= readout_bank;
      end
    end
  end

  // quantising: round half up, shift, clamp to +-127
  assign shift_limited = (soft_shift > 5'd21) ? 5'd21 : soft_shift;
  assign rounding = (shift_limited == '0) ? 23'sd0 : (23'sd1 <<< (shift_limited - 5'd1));
  assign rounded = (out_value + rounding) >>> shift_limited;

  always_comb begin
    if (out_pc) begin
      soft_next = 8'd0;
    end else if (rounded > 23'sd127) begin
      soft_next = 8'd127;
    end else if (rounded < -23'sd127) begin
      soft_next = 8'h81;
    end else begin
      soft_next = 8'(rounded);
    end
  end

  assign active_next = !combiner_enable ? 1'b0 : (out_index == '0) ? 1'b1 : active;
  assign write_next = out_valid && active_next;

  // deinterleaver writes and frame strobe
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      sym_valid <= 1'b0;
      sym_bank <= 1'b0;
      sym_index <= '0;
      sym_soft <= '0;
      frame_pending <= 1'b0;
      frame_start <= 1'b0;
      frame_bank <= 1'b0;
      frame_rates <= 4'hF;
      frame_cont <= 1'b0;
    end else begin
      if (out_valid) begin
        active <= active_next;
      end
      sym_valid <= write_next;
      if (write_next) begin
        sym_bank <= out_bank;
        sym_index <= out_index;
        sym_soft <= soft_next;
      end
      frame_pending <= write_next && (out_index == 9'd383);
      frame_start <= frame_pending;
      if (frame_pending) begin
        frame_bank <= sym_bank;
        frame_rates <= control[6:3];
        frame_cont <= control[7];
      end
    end
  end

endmodule
