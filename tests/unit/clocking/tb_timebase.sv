// Time base unit test against a model written from the definitions: a
// strobe marks a sample whose time crossed a boundary, a preset sample marks
// the boundaries that its time sits on, and the first sample after reset marks
// all of them. Presets put the count near every boundary, including the
// 80 ms wrap, and random slews and sample gaps run across them.
`timescale 1ns / 1ps

module tb_timebase;

  localparam int MODULUS = 786432;
  localparam int BOUNDARY [6] = '{8, 512, 12288, 196608, 262144, 786432};

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        smp_valid = 1'b0;
  logic        preset_en = 1'b0;
  logic [19:0] preset_time = '0;
  logic        slew_adv = 1'b0;
  logic        slew_ret = 1'b0;
  logic        tb_valid;
  logic [19:0] tb_time;
  logic        tb_chip;
  logic        tb_symbol;
  logic        tb_pcg;
  logic        tb_frame;
  logic        tb_roll;
  logic        tb_wrap;

  int          errors = 0;
  int          samples = 0;
  int          strobe_count [6];

  // model state
  logic        model_started = 1'b0;
  int          model_time = 0;
  logic        model_preset = 1'b0;
  int          model_preset_time = 0;
  int          model_step = 1;
  logic        expect_valid = 1'b0;
  int          expect_time = 0;
  logic [5:0]  expect_strobes = '0;

  always #4.23855 clk = ~clk;

  timebase dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .preset_en   (preset_en),
    .preset_time (preset_time),
    .slew_adv    (slew_adv),
    .slew_ret    (slew_ret),
    .tb_valid    (tb_valid),
    .tb_time     (tb_time),
    .tb_chip     (tb_chip),
    .tb_symbol   (tb_symbol),
    .tb_pcg      (tb_pcg),
    .tb_frame    (tb_frame),
    .tb_roll     (tb_roll),
    .tb_wrap     (tb_wrap)
  );

  // The model sees the same inputs at each edge; the outputs it predicts for
  // the sample of this cycle are checked after the next edge.
  always @(posedge clk) begin
    logic [5:0] strobes;
    int         next;
    if (!rst_n) begin
      expect_valid = 1'b0;
    end else begin
      if (expect_valid || tb_valid) begin
        if (tb_valid !== expect_valid || tb_time !== 20'(expect_time) ||
            {tb_wrap, tb_roll, tb_frame, tb_pcg, tb_symbol, tb_chip} !== expect_strobes) begin
          $display("ERROR %0t: got valid %b time %0d strobes %b, expected %b %0d %b", $realtime,
                   tb_valid, tb_time, {tb_wrap, tb_roll, tb_frame, tb_pcg, tb_symbol, tb_chip},
                   expect_valid, expect_time, expect_strobes);
          errors++;
        end
        for (int k = 0; k < 6; k++) begin
          if (expect_strobes[k]) begin
            strobe_count[k]++;
          end
        end
      end
      expect_valid = smp_valid;
      expect_strobes = '0;
      if (smp_valid) begin
        samples++;
        if (!model_started) begin
          model_started = 1'b1;
          next = 0;
          strobes = '1;
        end else if (model_preset) begin
          next = model_preset_time;
          for (int k = 0; k < 6; k++) begin
            strobes[k] = (next % BOUNDARY[k]) == 0;
          end
        end else begin
          next = (model_time + model_step) % MODULUS;
          for (int k = 0; k < 6; k++) begin
            strobes[k] = model_step > 0 && (model_time % BOUNDARY[k]) + model_step >= BOUNDARY[k];
          end
        end
        model_time = next;
        expect_time = next;
        expect_strobes = strobes;
        model_preset = 1'b0;
        model_step = 1;
      end
      if (preset_en) begin
        model_preset = 1'b1;
        model_preset_time = int'(preset_time) % MODULUS;
      end
      if (slew_adv || slew_ret) begin
        model_step = (slew_adv && slew_ret) ? 1 : slew_adv ? 2 : 0;
      end
    end
  end

  task automatic run(input int cycles, input int valid_pct, input int slew_pct);
    repeat (cycles) begin
      @(negedge clk);
      smp_valid = ($urandom_range(99) < valid_pct);
      slew_adv = ($urandom_range(999) < slew_pct * 5);
      slew_ret = ($urandom_range(999) < slew_pct * 5);
      preset_en = 1'b0;
    end
    @(negedge clk);
    smp_valid = 1'b0;
    slew_adv = 1'b0;
    slew_ret = 1'b0;
  endtask

  task automatic preset(input int value);
    @(negedge clk);
    preset_en = 1'b1;
    preset_time = 20'(value);
    @(negedge clk);
    preset_en = 1'b0;
  endtask

  initial begin
    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // first sample after reset, then plain counting across chips and symbols
    run(3000, 100, 0);
    run(3000, 60, 20);

    // every boundary approached from below, with slews on and off
    for (int k = 1; k < 6; k++) begin
      for (int m = 1; m <= 3; m++) begin
        preset((BOUNDARY[k] * m - 6 + MODULUS) % MODULUS);
        run(40, 100, 0);
        preset((BOUNDARY[k] * m - 5 + MODULUS) % MODULUS);
        run(40, 70, 60);
      end
    end

    // the wrap with a step of 2 from each of the last two times
    for (int t = MODULUS - 2; t < MODULUS; t++) begin
      preset(t);
      @(negedge clk);
      smp_valid = 1'b1;
      @(negedge clk);
      smp_valid = 1'b0;
      slew_adv = 1'b1;
      @(negedge clk);
      slew_adv = 1'b0;
      smp_valid = 1'b1;
      @(negedge clk);
      smp_valid = 1'b0;
      run(20, 100, 0);
    end

    // presets on boundaries, beyond the modulus, and in the same cycle as a sample
    preset(196608);
    run(10, 100, 0);
    preset(262144 * 2);
    run(10, 100, 0);
    preset(0);
    run(10, 100, 0);
    preset(1000000);
    run(10, 100, 0);
    @(negedge clk);
    preset_en = 1'b1;
    preset_time = 20'd12288;
    smp_valid = 1'b1;
    @(negedge clk);
    preset_en = 1'b0;
    run(10, 100, 0);

    // long random run across PC groups
    preset(12288 * 5 - 100);
    run(40000, 80, 10);

    // reset: the next first sample is time 0 again
    rst_n = 1'b0;
    model_started = 1'b0;
    model_preset = 1'b0;
    model_step = 1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    run(100, 100, 0);

    for (int k = 0; k < 6; k++) begin
      if (strobe_count[k] < 3) begin
        $display("ERROR: strobe %0d seen only %0d times", k, strobe_count[k]);
        errors++;
      end
    end
    $display("samples %0d, strobes chip %0d symbol %0d pcg %0d frame %0d roll %0d wrap %0d", samples,
             strobe_count[0], strobe_count[1], strobe_count[2], strobe_count[3], strobe_count[4], strobe_count[5]);
    if (errors == 0) begin
      $display("PASS tb_timebase");
    end else begin
      $display("FAIL tb_timebase: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #5ms;
    $display("FAIL tb_timebase: watchdog");
    $finish;
  end

endmodule
