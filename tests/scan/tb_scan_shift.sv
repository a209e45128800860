// Scan shift test of a layout netlist. With scan_mode and scan_en high,
// clk_scan at 40 ns shifts every chain at once. Each chain gets a stream of
// its own (a flush of zeros, a walking one, a walking zero, an alternating
// run and a pseudo-random run longer than the chain), and every bit must
// leave its scan_out unchanged exactly the chain's length later; an unknown
// bit fails too. The lengths come from the netlist as plusargs
// (+chain_lengthN=LENGTH).
`timescale 1ns / 1ps

module tb_scan_shift;

  localparam int CHAINS = 8;
  localparam realtime HALF_PERIOD = 20.0;
  localparam int WALK_BITS = 64;
  localparam int RUN_BITS = 64;

  logic        clk_scan = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        pll_ack;
  logic        cmd_ready;
  logic        res_valid;
  logic [31:0] res_data;
  logic        pc_strobe;
  logic        pc_bit;

  // The functional clocks stand still and both resets stay released, as on
  // a tester in shift.
  demod dut (
    .clk_pll   (1'b0),
    .clk_ref   (1'b0),
    .clk_rx    (1'b0),
    .clk_scan  (clk_scan),
    .rst_n     (1'b1),
    .rx_rst_n  (1'b1),
    .pll_sel   (1'b0),
    .pll_ack   (pll_ack),
    .rx_i      (8'd0),
    .rx_q      (8'd0),
    .cmd_valid (1'b0),
    .cmd_data  (32'd0),
    .cmd_ready (cmd_ready),
    .res_valid (res_valid),
    .res_data  (res_data),
    .res_ready (1'b0),
    .pc_strobe (pc_strobe),
    .pc_bit    (pc_bit),
    .scan_mode (1'b1),
    .scan_en   (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #(HALF_PERIOD) clk_scan = ~clk_scan;

  int length [CHAINS];
  int longest = 0;
  int flush_bits;
  int stream_bits;
  bit stream [CHAINS][$];
  int walk_at [CHAINS];
  int walk_seen [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];
  int errors = 0;

  // stream of one chain
  task automatic build_stream(input int chain);
    logic [15:0] lfsr;

    repeat (flush_bits) stream[chain].push_back(1'b0);

    walk_at[chain] = stream[chain].size() + 8 + 5 * chain;
    for (int k = 0; k < WALK_BITS; k++) begin
      stream[chain].push_back(k == 8 + 5 * chain);
    end
    for (int k = 0; k < WALK_BITS; k++) begin
      stream[chain].push_back(k != 10 + 6 * (CHAINS - 1 - chain));
    end

    for (int k = 0; k < RUN_BITS; k++) begin
      stream[chain].push_back(1'((k + chain) % 2));
    end

    // x^16 + x^14 + x^13 + x^11 + 1, a seed per chain
    lfsr = 16'hACE1 ^ 16'(chain * 16'h1357);
    for (int k = 0; k < longest + RUN_BITS; k++) begin
      stream[chain].push_back(lfsr[0]);
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  endtask

  initial begin
    // lengths from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("FAIL tb_scan_shift: no length for chain %0d (+chain_length%0d=N)", chain, chain);
        $finish;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    flush_bits = longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      build_stream(chain);
      walk_seen[chain] = -1;
    end
    stream_bits = stream[0].size();

    // Bit k enters at rising edge k + 1. After edge n, a chain of length L
    // shows bit n - L on its scan_out until the next edge; it is read and
    // the next bit driven at each falling edge.
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in[chain] = stream[chain][0];
    end
    for (int n = 1; n < stream_bits + longest; n++) begin
      @(negedge clk_scan);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int bit_index;

        bit_index = n - length[chain];
        if (bit_index >= 0 && bit_index < stream_bits) begin
          checked[chain]++;
          if (scan_out[chain] !== stream[chain][bit_index]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("ERROR %0t: scan_out[%0d] is %b after %0d cycles, bit %0d of the stream is %b", $realtime, chain,
                       scan_out[chain], n, bit_index, stream[chain][bit_index]);
            end
          end
        end
        if (walk_seen[chain] < 0 && n > walk_at[chain] && scan_out[chain] === 1'b1) begin
          walk_seen[chain] = n - walk_at[chain];
        end
        if (n < stream_bits) begin
          scan_in[chain] = stream[chain][n];
        end else begin
          scan_in[chain] = 1'b0;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, walking one out after %0d cycles, %0d bits checked, %0d mismatches", chain,
               length[chain], walk_seen[chain], checked[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || checked[chain] != stream_bits) begin
        errors++;
      end
    end
    $display("shift cycles %0d at %.0f ns, stream of %0d bits a chain", stream_bits + longest - 1, 2.0 * HALF_PERIOD,
             stream_bits);
    if (errors == 0) begin
      $display("PASS tb_scan_shift");
    end else begin
      $display("FAIL tb_scan_shift: %0d of %0d chains wrong", errors, CHAINS);
    end
    $finish;
  end

endmodule
