// One rake finger: registers, local time and slew control on the free
// clock, and the sample datapath and symbol-rate loops behind a clock gate
// that is open while the finger is enabled. The gate stays open for 16
// cycles after a disable so that samples in flight reach the combiner, and
// the first cycle after an enable clears the datapath and loops.
module finger #(
  parameter logic [3:0] ADDRESS_HIGH = 4'h2
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_en,

  input  logic               smp_valid,
  input  logic [7:0]         smp_i,
  input  logic [7:0]         smp_q,
  input  logic [19:0]        tb_time,

  input  logic               reg_wr_en,
  input  logic               reg_rd_en,
  input  logic [7:0]         reg_addr,
  input  logic [30:0]        reg_wdata,
  output logic [30:0]        reg_rdata,

  input  logic [3:0]         weight_shift,

  output logic               input_end,
  output logic               symbol_end,
  output logic signed [19:0] symbol_data,
  output logic [10:0]        symbol_number,
  output logic               combined,
  output logic               present,
  output logic               eligible,
  output logic [19:0]        offset
);

  logic        clk_gated;
  logic        gate_enable;
  logic [3:0]  drain_count;
  logic        clear;

  // registers
  logic        enable;
  logic        dll_enable;
  logic        fll_enable;
  logic [5:0]  walsh_code;
  logic [19:0] target;
  logic [16:0] loop_field;
  logic [10:0] lock_threshold;
  logic [15:0] freq;

  logic        hit;
  logic        write_control;
  logic        assign_write;

  // timing to datapath
  logic        chip_boundary;
  logic        chip_ontime;
  logic        chip_first;
  logic        chip_last;
  logic        walsh_bit;
  logic        pn_i;
  logic        pn_q;
  logic        pn_prev_i;
  logic        pn_prev_q;
  logic        slewing;

  logic        sample_in;
  logic signed [15:0] pilot_i;
  logic signed [15:0] pilot_q;
  logic signed [15:0] cross_i;
  logic signed [15:0] cross_q;
  logic signed [3:0]  weight_i;
  logic signed [3:0]  weight_q;

  logic        freq_load;
  logic [15:0] freq_next;
  logic        dll_advance;
  logic        dll_retard;
  logic        locked;
  logic [10:0] energy;

  assign hit = (reg_addr[7:4] == ADDRESS_HIGH);
  assign write_control = reg_wr_en && hit && (reg_addr[3:0] == 4'd0);
  assign assign_write = reg_wr_en && hit && (reg_addr[3:0] == 4'd1);

  // register writes, on their own clock
  logic clk_config;

  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (~rst_n | (reg_wr_en & hit)),
    .test_en   (test_en),
    .clk_gated (clk_config)
  );

  always_ff @(posedge clk_config or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
      dll_enable <= 1'b0;
      fll_enable <= 1'b0;
      walsh_code <= '0;
      target <= '0;
      loop_field <= 17'h0b255;
      lock_threshold <= 11'd64;
    end else begin
      case (reg_addr[3:0])
        4'd0: begin
          enable <= reg_wdata[0];
          dll_enable <= reg_wdata[1];
          fll_enable <= reg_wdata[2];
          walsh_code <= reg_wdata[8:3];
        end
        4'd1: target <= reg_wdata[19:0];
        4'd2: loop_field <= reg_wdata[16:0];
        4'd3: lock_threshold <= reg_wdata[10:0];
        default: ;
      endcase
    end
  end

  // frequency: written by the bus, updated by the FLL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
    end else if (reg_wr_en && hit && reg_addr[3:0] == 4'd4) begin
      freq <= reg_wdata[15:0];
    end else if (freq_load) begin
      freq <= freq_next;
    end
  end

  // register reads, registered once for the whole rake
  always_comb begin
    reg_rdata = '0;
    if (reg_rd_en && hit) begin
      case (reg_addr[3:0])
        4'd0: reg_rdata = {22'd0, walsh_code, fll_enable, dll_enable, enable};
        4'd1: reg_rdata = {11'd0, target};
        4'd2: reg_rdata = {14'd0, loop_field};
        4'd3: reg_rdata = {20'd0, lock_threshold};
        4'd4: reg_rdata = {15'd0, freq};
        4'd5: reg_rdata = {29'd0, slewing, locked};
        4'd6: reg_rdata = {11'd0, offset};
        4'd7: reg_rdata = {20'd0, energy};
        default: reg_rdata = '0;
      endcase
    end
  end

  // clock gate, open while enabled and while the pipeline drains
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_count <= '0;
      clear <= 1'b0;
    end else begin
      if (enable) begin
        drain_count <= 4'd15;
      end else if (drain_count != '0) begin
        drain_count <= drain_count - 4'd1;
      end
      clear <= write_control & reg_wdata[0] & ~enable;
    end
  end

  assign gate_enable = enable | (drain_count != '0);

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_en   (test_en),
    .clk_gated (clk_gated)
  );

  assign sample_in = smp_valid & enable;

  finger_timing u_timing (
    .clk            (clk),
    .rst_n          (rst_n),
    .smp_valid      (smp_valid),
    .tb_time        (tb_time),
    .enable         (enable),
    .dll_enable     (dll_enable),
    .walsh_code     (walsh_code),
    .assign_write   (assign_write),
    .target         (target),
    .locked         (locked),
    .dll_advance    (dll_advance),
    .dll_retard     (dll_retard),
    .chip_boundary  (chip_boundary),
    .chip_ontime    (chip_ontime),
    .chip_first     (chip_first),
    .chip_last      (chip_last),
    .walsh_bit      (walsh_bit),
    .pn_i           (pn_i),
    .pn_q           (pn_q),
    .pn_prev_i      (pn_prev_i),
    .pn_prev_q      (pn_prev_q),
    .symbol_number  (symbol_number),
    .slewing        (slewing),
    .offset         (offset),
    .eligible_early (eligible),
    .combined       (combined),
    .present        (present)
  );

  finger_datapath u_datapath (
    .clk           (clk_gated),
    .rst_n         (rst_n),
    .clear         (clear),
    .sample_in     (sample_in),
    .smp_i         (smp_i),
    .smp_q         (smp_q),
    .freq          (freq),
    .chip_boundary (chip_boundary),
    .chip_ontime   (chip_ontime),
    .chip_first    (chip_first),
    .chip_last     (chip_last),
    .walsh_bit     (walsh_bit),
    .pn_i          (pn_i),
    .pn_q          (pn_q),
    .pn_prev_i     (pn_prev_i),
    .pn_prev_q     (pn_prev_q),
    .weight_i      (weight_i),
    .weight_q      (weight_q),
    .input_end     (input_end),
    .symbol_end    (symbol_end),
    .pilot_i       (pilot_i),
    .pilot_q       (pilot_q),
    .cross_i       (cross_i),
    .cross_q       (cross_q),
    .data          (symbol_data)
  );

  finger_loops u_loops (
    .clk            (clk_gated),
    .rst_n          (rst_n),
    .clear          (clear),
    .sample_in      (sample_in),
    .input_end      (input_end),
    .symbol_end     (symbol_end),
    .pilot_i        (pilot_i),
    .pilot_q        (pilot_q),
    .cross_i        (cross_i),
    .cross_q        (cross_q),
    .dll_shift      (loop_field[3:0]),
    .fll_shift      (loop_field[7:4]),
    .filter_shift   (loop_field[10:8]),
    .pilot_shift    (loop_field[13:11]),
    .energy_shift   (loop_field[16:14]),
    .lock_threshold (lock_threshold),
    .weight_shift   (weight_shift),
    .dll_enable     (dll_enable),
    .fll_enable     (fll_enable),
    .freq           (freq),
    .weight_i       (weight_i),
    .weight_q       (weight_q),
    .freq_load      (freq_load),
    .freq_next      (freq_next),
    .dll_advance    (dll_advance),
    .dll_retard     (dll_retard),
    .locked         (locked),
    .energy         (energy)
  );

endmodule
