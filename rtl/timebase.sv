// System time in 1/8 chips, counted on popped samples modulo 786,432 (80 ms),
// with the boundary strobes of each sample. The time is kept as a 20-bit count
// and the multiple of 4096 above it is tracked modulo 3, so that every strobe
// is a carry decode of the current time and the step, without a divider. The
// first sample after reset and the sample after a preset take their time
// outright; a pending slew makes the next step 2 or 0 instead of 1.
module timebase
  import demod_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 smp_valid,
  input  logic                 preset_en,
  input  logic [TIME_BITS-1:0] preset_time,
  input  logic                 slew_adv,
  input  logic                 slew_ret,
  output logic                 tb_valid,
  output logic [TIME_BITS-1:0] tb_time,
  output logic                 tb_chip,
  output logic                 tb_symbol,
  output logic                 tb_pcg,
  output logic                 tb_frame,
  output logic                 tb_roll,
  output logic                 tb_wrap
);

  // tb_time[19:12] counts blocks of 4096 samples; a PC group is 3 blocks, a
  // frame 48, a PN roll 64 and the wrap 192.
  localparam int BLOCK_BITS = 12;
  localparam logic [7:0] LAST_BLOCK = 8'(TIME_MODULUS / 4096 - 1);

  logic                 started;
  logic [1:0]           block_mod3;

  logic                 slew_pending_adv;
  logic                 slew_pending_ret;
  logic                 step_two;
  logic                 step_zero;

  logic                 preset_pending;
  logic [TIME_BITS-1:0] preset_value;
  logic [TIME_BITS-1:0] preset_reduced;
  logic [1:0]           preset_mod3;
  logic [1:0]           preset_mod3_next;
  logic [5:0]           preset_strobes;
  logic [5:0]           preset_strobes_next;

  logic [TIME_BITS-1:0] time_sum;
  logic [TIME_BITS-1:0] time_next;
  logic                 carry_chip;
  logic                 carry_symbol;
  logic                 carry_block;
  logic                 wrap_next;
  logic [1:0]           mod3_next;
  logic [5:0]           step_strobes;

  // pending slew; a new request replaces an old one, and both at once cancel
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slew_pending_adv <= 1'b0;
      slew_pending_ret <= 1'b0;
    end else if (slew_adv || slew_ret) begin
      slew_pending_adv <= slew_adv & ~slew_ret;
      slew_pending_ret <= slew_ret & ~slew_adv;
    end else if (smp_valid) begin
      slew_pending_adv <= 1'b0;
      slew_pending_ret <= 1'b0;
    end
  end

  assign step_two = slew_pending_adv;
  assign step_zero = slew_pending_ret;

  // Preset values from 786,432 up have bits 19 and 18 set; clearing them
  // takes the value modulo 786,432.
  assign preset_reduced = (preset_time[19] & preset_time[18]) ? {2'b00, preset_time[17:0]} : preset_time;

  always_comb begin
    preset_mod3_next = 2'd0;
    for (int b = TIME_BITS - 1; b >= BLOCK_BITS; b--) begin
      preset_mod3_next = 2'((3'(preset_mod3_next) * 3'd2 + 3'(preset_reduced[b])) % 3'd3);
    end
  end

  // strobe order: chip, symbol, pcg, frame, roll, wrap
  assign preset_strobes_next[0] = (preset_reduced[2:0] == '0);
  assign preset_strobes_next[1] = (preset_reduced[8:0] == '0);
  assign preset_strobes_next[2] = (preset_reduced[11:0] == '0) && (preset_mod3_next == 2'd0);
  assign preset_strobes_next[3] = (preset_reduced[15:0] == '0) && (preset_mod3_next == 2'd0);
  assign preset_strobes_next[4] = (preset_reduced[17:0] == '0);
  assign preset_strobes_next[5] = (preset_reduced == '0);

  // pending preset, taken by the next sample after the write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      preset_pending <= 1'b0;
      preset_value <= '0;
      preset_mod3 <= '0;
      preset_strobes <= '0;
    end else if (preset_en) begin
      preset_pending <= 1'b1;
      preset_value <= preset_reduced;
      preset_mod3 <= preset_mod3_next;
      preset_strobes <= preset_strobes_next;
    end else if (smp_valid) begin
      preset_pending <= 1'b0;
    end
  end

  // carries out of the chip, symbol and block fields for a step of 1 or 2
  assign carry_chip = !step_zero && ((&tb_time[2:0]) || (step_two && tb_time[2:0] == 3'd6));
  assign carry_symbol = !step_zero && ((&tb_time[8:0]) || (step_two && tb_time[8:0] == 9'd510));
  assign carry_block = !step_zero && ((&tb_time[11:0]) || (step_two && tb_time[11:0] == 12'd4094));
  assign wrap_next = carry_block && (tb_time[19:12] == LAST_BLOCK);

  assign time_sum = tb_time + {18'd0, step_two, ~step_two & ~step_zero};
  assign time_next = wrap_next ? {8'd0, time_sum[BLOCK_BITS-1:0]} : time_sum;
  assign mod3_next = !carry_block ? block_mod3 : (block_mod3 == 2'd2) ? 2'd0 : block_mod3 + 2'd1;

  assign step_strobes[0] = carry_chip;
  assign step_strobes[1] = carry_symbol;
  assign step_strobes[2] = carry_block && (block_mod3 == 2'd2);
  assign step_strobes[3] = carry_block && (block_mod3 == 2'd2) && (&tb_time[15:12]);
  assign step_strobes[4] = carry_block && (&tb_time[17:12]);
  assign step_strobes[5] = wrap_next;

  // time and strobes of each sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      started <= 1'b0;
      tb_valid <= 1'b0;
      tb_time <= '0;
      block_mod3 <= '0;
      {tb_wrap, tb_roll, tb_frame, tb_pcg, tb_symbol, tb_chip} <= '0;
    end else begin
      tb_valid <= smp_valid;
      if (!smp_valid) begin
        {tb_wrap, tb_roll, tb_frame, tb_pcg, tb_symbol, tb_chip} <= '0;
      end else if (!started) begin
        started <= 1'b1;
        tb_time <= '0;
        block_mod3 <= '0;
        {tb_wrap, tb_roll, tb_frame, tb_pcg, tb_symbol, tb_chip} <= '1;
      end else if (preset_pending) begin
        tb_time <= preset_value;
        block_mod3 <= preset_mod3;
        {tb_wrap, tb_roll, tb_frame, tb_pcg, tb_symbol, tb_chip} <= preset_strobes;
      end else begin
        tb_time <= time_next;
        block_mod3 <= mod3_next;
        {tb_wrap, tb_roll, tb_frame, tb_pcg, tb_symbol, tb_chip} <= step_strobes;
      end
    end
  end

endmodule
