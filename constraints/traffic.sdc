# demod, traffic mode: clk_core runs on clk_pll
source /opt/signoff/sdc.tcl

# clocks
create_clock -name clk_pll -period 8.4771 [get_ports clk_pll]
create_clock -name clk_ref -period 50.8626 [get_ports clk_ref]
create_clock -name clk_rx -period 101.7253 [get_ports clk_rx]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# The PLL stage of the glitch-free mux is on and the reference stage off,
# so clk_core is clk_pll behind the mux.
set_case_analysis 1 [get_pins u_clk_mux.u_pll_stage.q*/Q]
set_case_analysis 0 [get_pins u_clk_mux.u_ref_stage.q*/Q]

# The test muxes pass the functional clocks, and the scan clock is held low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_scan]

set core_clock clk_pll
set output_max 3.4
source constraints/functional.tcl
