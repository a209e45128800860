// Scan capture test of a layout netlist with the layout's delays, against a
// reference copy of it. The states of a pattern file are shifted in on
// clk_scan, one capture edge is given with scan_en low while the functional
// inputs hold the pattern's values, and the states are shifted out while
// the next ones go in. Every chain flop that the list of unknown flops does
// not name must leave the same known value from both copies, and the
// outputs must agree before each capture edge. The flop map (+flop_map=FILE)
// has a line a chain flop: chain, position from scan_in, rule (unknown for
// a flop left out) and name. +pattern_file=FILE names the patterns,
// +first_pattern=N and +patterns=M pick M of them from N on (all by
// default), and +capture_report=FILE gets, for each chain flop, how often
// the reference captured 1 (a loaded 0 turned 1) and 0, and first where.
//
// The reference has no delay but a 1 ns clock-to-Q delay on every flop, so
// every clock pin rises in the time step of the clk_scan edge, and no flop
// output (nor any data, clock-gate enable or scan input behind it) moves
// until 1 ns later. Each flop takes the state from before the edge, in
// whatever order the simulator wakes them. The zero-delay netlist is not
// race free: a flop behind more clock buffers wakes after the flops ahead
// of it have changed.
// The precision keeps the layout's delays as the SDF gives them.
`timescale 1ns / 10fs

module tb_scan_capture;

  localparam int CHAINS = 8;
  localparam int MAX_LENGTH = 4096;
  localparam realtime HALF_PERIOD = 20.0;
  // Ports are read late in each cycle, after the layout's delays, and
  // driven at the falling edge, away from every register's clock.
  localparam realtime READ_AT = 36.0;
  localparam realtime REFERENCE_DELAY = 1.0;

  logic        clk_scan = 1'b0;
  logic        scan_en = 1'b1;
  logic [7:0]  scan_in = '0;
  logic        pll_sel = 1'b0;
  logic [7:0]  rx_i = '0;
  logic [7:0]  rx_q = '0;
  logic        cmd_valid = 1'b0;
  logic [31:0] cmd_data = '0;
  logic        res_ready = 1'b0;

  logic [7:0]  dut_scan_out;
  logic [7:0]  reference_scan_out;

  // functional outputs of each copy, in the order of output_name()
  logic [36:0] dut_outputs;
  logic [36:0] reference_outputs;

  // The functional clocks stand still and both resets stay released. The
  // glitch-free mux's own flops are therefore never clocked and stay
  // unknown, as does pll_ack, which one of them drives.
  demod dut (
    .clk_pll   (1'b0),
    .clk_ref   (1'b0),
    .clk_rx    (1'b0),
    .clk_scan  (clk_scan),
    .rst_n     (1'b1),
    .rx_rst_n  (1'b1),
    .pll_sel   (pll_sel),
    .pll_ack   (dut_outputs[36]),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .cmd_ready (dut_outputs[35]),
    .res_valid (dut_outputs[34]),
    .res_data  (dut_outputs[33:2]),
    .res_ready (res_ready),
    .pc_strobe (dut_outputs[1]),
    .pc_bit    (dut_outputs[0]),
    .scan_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (dut_scan_out)
  );

  demod reference (
    .clk_pll   (1'b0),
    .clk_ref   (1'b0),
    .clk_rx    (1'b0),
    .clk_scan  (clk_scan),
    .rst_n     (1'b1),
    .rx_rst_n  (1'b1),
    .pll_sel   (pll_sel),
    .pll_ack   (reference_outputs[36]),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .cmd_valid (cmd_valid),
    .cmd_data  (cmd_data),
    .cmd_ready (reference_outputs[35]),
    .res_valid (reference_outputs[34]),
    .res_data  (reference_outputs[33:2]),
    .res_ready (res_ready),
    .pc_strobe (reference_outputs[1]),
    .pc_bit    (reference_outputs[0]),
    .scan_mode (1'b1),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (reference_scan_out)
  );

  always #(HALF_PERIOD) clk_scan = ~clk_scan;

  function automatic string output_name(input int index);
    if (index == 36) return "pll_ack";
    if (index == 35) return "cmd_ready";
    if (index == 34) return "res_valid";
    if (index >= 2) return $sformatf("res_data[%0d]", index - 2);
    if (index == 1) return "pc_strobe";
    return "pc_bit";
  endfunction

  // delay of each copy's scan_out after the rising edges, in shift and at
  // capture
  realtime last_rise = 0.0;
  logic    capture_edge = 1'b0;
  realtime delay_min [2][2];
  realtime delay_max [2][2];
  int      delay_count [2][2];

  always @(posedge clk_scan) begin
    last_rise = $realtime;
    capture_edge = !scan_en;
  end

  task automatic note_delay(input int copy);
    realtime delay;

    delay = $realtime - last_rise;
    if (last_rise > 0.0 && delay < HALF_PERIOD) begin
      if (delay_count[copy][capture_edge] == 0 || delay < delay_min[copy][capture_edge]) begin
        delay_min[copy][capture_edge] = delay;
      end
      if (delay_count[copy][capture_edge] == 0 || delay > delay_max[copy][capture_edge]) begin
        delay_max[copy][capture_edge] = delay;
      end
      delay_count[copy][capture_edge]++;
    end
  endtask

  // changes between known values, a chain at a time
  for (genvar c = 0; c < CHAINS; c++) begin : g_delay
    logic dut_seen = 1'bx;
    logic reference_seen = 1'bx;

    always @(dut_scan_out[c]) begin
      if (!$isunknown(dut_scan_out[c]) && !$isunknown(dut_seen)) begin
        note_delay(0);
      end
      dut_seen = dut_scan_out[c];
    end

    always @(reference_scan_out[c]) begin
      if (!$isunknown(reference_scan_out[c]) && !$isunknown(reference_seen)) begin
        note_delay(1);
      end
      reference_seen = reference_scan_out[c];
    end
  end

  // flop map
  int      length [CHAINS];
  int      longest = 0;
  string   flop_name [CHAINS][MAX_LENGTH];
  bit      left_out [CHAINS][MAX_LENGTH];
  string   rule [CHAINS][MAX_LENGTH];
  int      mismatches [CHAINS][MAX_LENGTH];
  int      first_mismatch [CHAINS][MAX_LENGTH];
  logic    first_dut [CHAINS][MAX_LENGTH];
  logic    first_reference [CHAINS][MAX_LENGTH];
  int      unknown [CHAINS][MAX_LENGTH];
  logic    loaded [2][CHAINS][MAX_LENGTH];
  bit      changed [CHAINS][MAX_LENGTH];
  int      captured [2][CHAINS][MAX_LENGTH];
  int      first_captured [2][CHAINS][MAX_LENGTH];

  // patterns: functional inputs and each chain's load from scan_in on
  localparam int MAX_PATTERNS = 256;
  int          pattern_count = 0;
  int          first_pattern = 0;
  int          patterns = 0;
  logic        pattern_pll_sel [MAX_PATTERNS];
  logic [7:0]  pattern_rx_i [MAX_PATTERNS];
  logic [7:0]  pattern_rx_q [MAX_PATTERNS];
  logic        pattern_cmd_valid [MAX_PATTERNS];
  logic [31:0] pattern_cmd_data [MAX_PATTERNS];
  logic        pattern_res_ready [MAX_PATTERNS];
  string       pattern_load [MAX_PATTERNS][CHAINS];
  int report_limit = 40;
  int compared_bits = 0;
  int output_bits = 0;
  int output_mismatches = 0;
  int output_unknown = 0;
  int errors = 0;

  task automatic read_map();
    string file_name;
    int    handle;
    int    chain;
    int    position;
    string flop_rule;
    string name;

    if (!$value$plusargs("flop_map=%s", file_name)) begin
      $display("FAIL tb_scan_capture: no flop map (+flop_map=FILE)");
      $finish;
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("FAIL tb_scan_capture: cannot read %s", file_name);
      $finish;
    end
    while ($fscanf(handle, "%d %d %s %s\n", chain, position, flop_rule, name) == 4) begin
      if (chain < 0 || chain >= CHAINS || position != length[chain]) begin
        $display("FAIL tb_scan_capture: %s: line of %s out of order", file_name, name);
        $finish;
      end
      if (position >= MAX_LENGTH) begin
        $display("FAIL tb_scan_capture: chain %0d is longer than %0d flops", chain, MAX_LENGTH);
        $finish;
      end
      flop_name[chain][position] = name;
      left_out[chain][position] = flop_rule == "unknown";
      rule[chain][position] = flop_rule;
      length[chain]++;
    end
    if (!$feof(handle)) begin
      $display("FAIL tb_scan_capture: %s: a line after chain %0d position %0d cannot be read", file_name, chain,
               position);
      $finish;
    end
    $fclose(handle);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] == 0) begin
        $display("FAIL tb_scan_capture: chain %0d has no flops in %s", c, file_name);
        $finish;
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
  endtask

  task automatic read_patterns();
    string file_name;
    int    handle;
    string word;
    int    chains;
    int    number;
    int    value [6];
    int    chain;
    string load;

    if (!$value$plusargs("pattern_file=%s", file_name)) begin
      $display("FAIL tb_scan_capture: no pattern file (+pattern_file=FILE)");
      $finish;
    end
    handle = $fopen(file_name, "r");
    if (handle == 0) begin
      $display("FAIL tb_scan_capture: cannot read %s", file_name);
      $finish;
    end
    if ($fscanf(handle, "patterns %d chains %d\n", pattern_count, chains) != 2 || chains != CHAINS ||
        pattern_count < 1 || pattern_count > MAX_PATTERNS) begin
      $display("FAIL tb_scan_capture: %s does not open with the pattern and chain counts", file_name);
      $finish;
    end
    void'($fscanf(handle, "%s", word));
    for (int c = 0; c < CHAINS; c++) begin
      if (word != "lengths" || $fscanf(handle, "%d", number) != 1 || number != length[c]) begin
        $display("FAIL tb_scan_capture: %s gives other chain lengths than the flop map", file_name);
        $finish;
      end
    end
    for (int p = 0; p < pattern_count; p++) begin
      if ($fscanf(handle, " pattern %d %h %h %h %h %h %h", number, value[0], value[1], value[2], value[3], value[4],
                  value[5]) != 7 || number != p) begin
        $display("FAIL tb_scan_capture: %s: pattern %0d cannot be read", file_name, p);
        $finish;
      end
      pattern_pll_sel[p] = value[0][0];
      pattern_rx_i[p] = value[1][7:0];
      pattern_rx_q[p] = value[2][7:0];
      pattern_cmd_valid[p] = value[3][0];
      pattern_cmd_data[p] = value[4];
      pattern_res_ready[p] = value[5][0];
      for (int c = 0; c < CHAINS; c++) begin
        if ($fscanf(handle, " chain %d %s", chain, load) != 2 || chain != c || load.len() != length[c]) begin
          $display("FAIL tb_scan_capture: %s: chain %0d of pattern %0d cannot be read", file_name, c, p);
          $finish;
        end
        pattern_load[p][c] = load;
      end
    end
    $fclose(handle);
  endtask

  // Unload of the last capture: after k shifts, scan_out shows the flop k
  // places from the chain's end.
  task automatic compare_unload(input int slot, input int pattern, input int shifts);
    for (int c = 0; c < CHAINS; c++) begin
      int position;

      position = length[c] - 1 - shifts;
      if (position < 0) begin
        continue;
      end
      if ($isunknown(reference_scan_out[c])) begin
        unknown[c][position]++;
      end else if (reference_scan_out[c] !== loaded[slot % 2][c][position]) begin
        changed[c][position] = 1'b1;
        if (captured[reference_scan_out[c]][c][position] == 0) begin
          first_captured[reference_scan_out[c]][c][position] = pattern;
        end
        captured[reference_scan_out[c]][c][position]++;
      end
      if (left_out[c][position]) begin
        continue;
      end
      compared_bits++;
      if (dut_scan_out[c] !== reference_scan_out[c]) begin
        if (mismatches[c][position] == 0) begin
          first_mismatch[c][position] = pattern;
          first_dut[c][position] = dut_scan_out[c];
          first_reference[c][position] = reference_scan_out[c];
        end
        mismatches[c][position]++;
      end
    end
  endtask

  task automatic compare_outputs(input int pattern);
    for (int k = 0; k < 37; k++) begin
      // pll_ack comes from one of the mux's own flops
      if (k == 36) begin
        continue;
      end
      output_bits++;
      if ($isunknown(reference_outputs[k])) begin
        output_unknown++;
        if (output_unknown <= report_limit) begin
          $display("ERROR %0t: %s of the reference is unknown before capture %0d", $realtime, output_name(k), pattern);
        end
      end else if (dut_outputs[k] !== reference_outputs[k]) begin
        output_mismatches++;
        if (output_mismatches <= report_limit) begin
          $display("ERROR %0t: %s is %b before capture %0d, the reference's %b", $realtime, output_name(k),
                   dut_outputs[k], pattern, reference_outputs[k]);
        end
      end
    end
  endtask

  initial begin
    int failing;
    int unknown_flops;
    int listed;
    int listed_known;
    int compared_flops;
    int changed_flops;
    int both_values;
    string report_file;
    int report;

    read_map();
    read_patterns();
    void'($value$plusargs("first_pattern=%d", first_pattern));
    patterns = pattern_count - first_pattern;
    void'($value$plusargs("patterns=%d", patterns));
    void'($value$plusargs("report_limit=%d", report_limit));
    if (first_pattern < 0 || patterns < 1 || first_pattern + patterns > pattern_count) begin
      $display("FAIL tb_scan_capture: patterns %0d to %0d asked for, the file has %0d", first_pattern,
               first_pattern + patterns - 1, pattern_count);
      $finish;
    end

    // Slot k loads pattern first_pattern + k while the one before unloads;
    // the last pass only unloads.
    for (int slot = 0; slot <= patterns; slot++) begin
      int pattern;

      pattern = first_pattern + slot;
      for (int shift = 0; shift < longest; shift++) begin
        int position;

        @(negedge clk_scan);
        scan_en = 1'b1;
        if (shift == 0 && slot < patterns) begin
          pll_sel = pattern_pll_sel[pattern];
          rx_i = pattern_rx_i[pattern];
          rx_q = pattern_rx_q[pattern];
          cmd_valid = pattern_cmd_valid[pattern];
          cmd_data = pattern_cmd_data[pattern];
          res_ready = pattern_res_ready[pattern];
        end
        // the bit that ends in each chain's flop at this position
        position = longest - 1 - shift;
        for (int c = 0; c < CHAINS; c++) begin
          scan_in[c] = 1'b0;
          if (slot < patterns && position < length[c]) begin
            scan_in[c] = pattern_load[pattern][c][position] == "1";
          end
          if (position < length[c]) begin
            loaded[slot % 2][c][position] = scan_in[c];
          end
        end
        #(READ_AT - HALF_PERIOD);
        if (slot > 0) begin
          compare_unload(slot - 1, pattern - 1, shift);
        end
      end
      if (slot == patterns) begin
        break;
      end

      // capture
      @(negedge clk_scan);
      scan_en = 1'b0;
      #(HALF_PERIOD - 1.0);
      compare_outputs(pattern);
      @(posedge clk_scan);
      $display("capture edge %0d (pattern %0d) at %.3f ns", slot, pattern, $realtime);
    end

    // failing flops, by name
    failing = 0;
    unknown_flops = 0;
    listed = 0;
    listed_known = 0;
    compared_flops = 0;
    changed_flops = 0;
    both_values = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int position = 0; position < length[c]; position++) begin
        if (left_out[c][position]) begin
          listed++;
          if (unknown[c][position] == 0) begin
            listed_known++;
            if (listed_known <= report_limit) begin
              $display("ERROR: %s (chain %0d, position %0d) is on the list but known in the reference after every capture",
                       flop_name[c][position], c, position);
            end
          end
          continue;
        end
        compared_flops++;
        changed_flops += changed[c][position];
        both_values += captured[0][c][position] > 0 && captured[1][c][position] > 0;
        if (unknown[c][position] > 0) begin
          unknown_flops++;
          if (unknown_flops <= report_limit) begin
            $display("ERROR: %s (chain %0d, position %0d) is unknown in the reference after %0d of %0d captures and is not on the list",
                     flop_name[c][position], c, position, unknown[c][position], patterns);
          end
        end
        if (mismatches[c][position] > 0) begin
          failing++;
          if (failing <= report_limit) begin
            $display("ERROR: %s (chain %0d, position %0d) differs after %0d of %0d captures, first after capture %0d: %b at scan_out, the reference's %b",
                     flop_name[c][position], c, position, mismatches[c][position], patterns, first_mismatch[c][position],
                     first_dut[c][position], first_reference[c][position]);
          end
        end
      end
    end
    $display("captures %0d, chain flops %0d, compared %0d, left out %0d, bits compared %0d", patterns,
             compared_flops + listed, compared_flops, listed, compared_bits);
    $display("compared flops that took a new value in the reference in at least one capture %0d", changed_flops);
    $display("compared flops that captured 0 and 1 in these patterns %0d", both_values);

    // what each flop captured, for the coverage over all runs
    if ($value$plusargs("capture_report=%s", report_file)) begin
      report = $fopen(report_file, "w");
      if (report == 0) begin
        $display("ERROR: cannot write %s", report_file);
        errors++;
      end else begin
        $fdisplay(report, "patterns %0d %0d", first_pattern, patterns);
        for (int c = 0; c < CHAINS; c++) begin
          for (int position = 0; position < length[c]; position++) begin
            $fdisplay(report, "%s %s %0d %0d %0d %0d", flop_name[c][position], rule[c][position],
                      captured[1][c][position], captured[0][c][position],
                      captured[1][c][position] ? first_captured[1][c][position] : -1,
                      captured[0][c][position] ? first_captured[0][c][position] : -1);
          end
        end
        $fclose(report);
      end
    end
    $display("flops that differ %0d, unknown in the reference %0d, listed but known %0d", failing, unknown_flops,
             listed_known);
    $display("outputs before capture: %0d bits compared, %0d differ, %0d unknown in the reference", output_bits,
             output_mismatches, output_unknown);
    for (int copy = 0; copy < 2; copy++) begin
      for (int at_capture = 0; at_capture < 2; at_capture++) begin
        $display("scan_out delay of the %s after %s edges: %0d changes, %.4f to %.4f ns", copy ? "reference" : "netlist",
                 at_capture ? "capture" : "shift", delay_count[copy][at_capture], delay_min[copy][at_capture],
                 delay_max[copy][at_capture]);
      end
    end

    if (failing > 0) begin
      errors++;
    end
    if (unknown_flops > 0 || listed_known > 0) begin
      errors++;
    end
    if (output_mismatches > 0 || output_unknown > 0) begin
      errors++;
    end
    if (compared_bits != compared_flops * patterns) begin
      $display("ERROR: %0d bits compared, not %0d flops times %0d captures", compared_bits, compared_flops, patterns);
      errors++;
    end

    // Both copies must be timed as meant: the reference with exactly its
    // unit delay, shift and capture alike, the netlist with delays at all.
    for (int at_capture = 0; at_capture < 2; at_capture++) begin
      if (delay_count[1][at_capture] == 0 || delay_min[1][at_capture] != REFERENCE_DELAY ||
          delay_max[1][at_capture] != REFERENCE_DELAY) begin
        $display("ERROR: the reference's scan_out does not follow the %s edges by exactly %.1f ns",
                 at_capture ? "capture" : "shift", REFERENCE_DELAY);
        errors++;
      end
      if (delay_count[0][at_capture] == 0 || delay_min[0][at_capture] <= 0.0) begin
        $display("ERROR: no delay from clk_scan to the netlist's scan_out after %s edges",
                 at_capture ? "capture" : "shift");
        errors++;
      end
    end

    if (errors == 0) begin
      $display("PASS tb_scan_capture");
    end else begin
      $display("FAIL tb_scan_capture: %0d flops differ, %0d unknown in the reference, %0d listed but known, %0d output bits differ or unknown",
               failing, unknown_flops, listed_known, output_mismatches + output_unknown);
    end
    $finish;
  end

endmodule
