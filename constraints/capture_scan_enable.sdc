# demod, scan capture with the change of scan_en: capture as in
# capture.sdc, with scan_en free so that its change before and after the
# capture pulse is timed to every scan flop and clock gate
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_scan -period 40.0 [get_ports clk_scan]
# The mux's own stages keep their sources, which may run during capture.
create_clock -name clk_pll -period 8.4771 [get_ports clk_pll]
create_clock -name clk_ref -period 50.8626 [get_ports clk_ref]
set_clock_uncertainty -setup 1.0 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The receive FIFO's crossings are paths of clk_scan alone here, from the
# receive tree to the core tree and back, so they are timed in full.

# Test muxes on clk_scan, resets released, and the forwarded sample clock
# idle. The SRAMs are held off by scan_mode in the RTL. scan_en is not
# held: with it free the scan flops take both their scan and functional
# inputs, so this mode also times the shift paths.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports rx_rst_n]
set_case_analysis 0 [get_ports clk_rx]

source constraints/environment.tcl

# functional and scan ports against the mean clock arrival, at the
# streams' fractions of the clk_scan period
set outside [at_mean_arrival clk_scan]
set capture_inputs [get_ports {scan_in[*] cmd_valid cmd_data[*] res_ready rx_i[*] rx_q[*]}]
set capture_outputs [get_ports {scan_out[*] cmd_ready res_valid res_data[*] pc_strobe pc_bit}]
set_input_delay {*}$outside -max 18.0 $capture_inputs
set_input_delay {*}$outside -min 0.0 $capture_inputs
set_output_delay {*}$outside -max 16.0 $capture_outputs
set_output_delay {*}$outside -min 0.0 $capture_outputs

# scan enable: the test program changes it while clk_scan is low and at
# least half a period before the next rising edge, so at the falling edge
# (20 ns), within the tester's skew of 2.5 ns either way
set_input_delay {*}$outside -max 22.5 [get_ports scan_en]
set_input_delay {*}$outside -min 17.5 [get_ports scan_en]

# pll_sel still enters through its synchronisers, and pll_ack is still a
# clk_ref register that the chip synchronises.
set_max_delay -ignore_clock_latency 8.4771 -from [get_ports pll_sel]
set_false_path -hold -from [get_ports pll_sel]
set_max_delay -ignore_clock_latency 8.4771 -to [get_ports pll_ack]
set_false_path -hold -to [get_ports pll_ack]

# The glitch-free mux's stages meet the capturing core only through their
# synchronisers: the request into both stages and pll_ack back into the
# core. One clk_pll period bounds them, as in the functional modes.
foreach source {clk_pll clk_ref} {
  set_max_delay -ignore_clock_latency 8.4771 -from [get_clocks clk_scan] -to [get_clocks $source]
  set_false_path -hold -from [get_clocks clk_scan] -to [get_clocks $source]
  set_max_delay -ignore_clock_latency 8.4771 -from [get_clocks $source] -to [get_clocks clk_scan]
  set_false_path -hold -from [get_clocks $source] -to [get_clocks clk_scan]
}
set_max_delay -ignore_clock_latency 8.4771 -from [get_clocks clk_pll] -to [get_clocks clk_ref]
set_false_path -hold -from [get_clocks clk_pll] -to [get_clocks clk_ref]
set_max_delay -ignore_clock_latency 8.4771 -from [get_clocks clk_ref] -to [get_clocks clk_pll]
set_false_path -hold -from [get_clocks clk_ref] -to [get_clocks clk_pll]
