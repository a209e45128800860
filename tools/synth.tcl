# gatesyn: demod at the slow corner, traffic constraints
# Inputs come from the environment that tools/tools.mk sets.
set out $env(SYNTH_OUT)
set platform $env(PLATFORM_DIR)
set sram $env(SRAM_DIR)
set macros $env(SRAM_MACROS)

# libraries, the SRAMs last
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $sram/lef/$macro.lef
}
set_thread_count $env(THREADS)

# Scan flops, lockup latches and clock gates are placed by the flow or
# instantiated in the RTL, never inferred.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_dfrbp_2 sg13g2_dfrbpq_2}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# NUM_CORRELATORS as the RTL sets it, unless make is given another
set parameters {}
if {[info exists env(NUM_CORRELATORS)] && $env(NUM_CORRELATORS) ne ""} {
  set parameters [list -parameter NUM_CORRELATORS=$env(NUM_CORRELATORS)]
}
read_rtl -top demod {*}$parameters $env(RTL_FILES)
set_reset_inputs {rst_n rx_rst_n}

# registers as written, for the register-by-register checks
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_sdc -read_dir $env(SIGNOFF_DIR) $env(SYNTH_SDC)

# kit cells of the clock muxes and every clock gate stay as instantiated,
# also a gate whose enable is constant
set kept [get_cells {u_clk_mux.u_*_inv u_clk_mux.u_*_gate u_clk_core_test_mux.u_cell u_clk_rx_test_mux.u_cell *_gate.u_cell}]
puts "kept as instantiated: [llength $kept] cells"
set_dont_touch $kept

# The RTL check compares next states from every state, reached or not, so
# no rewrite may rest on states that the design never reaches.
synthesize -provable -stages $out/stages
write_netlist $out/demod.v

report_results
report_cell_usage -flat > $out/cells.txt
report_checks -path_count 20 > $out/timing.txt

# cells and area, and the same without buffers and ties
set count 0
set area 0.0
set logic_count 0
set logic_area 0.0
foreach cell [get_cells *] {
  set cell_area [get_property $cell area]
  incr count
  set area [expr {$area + $cell_area}]
  set master [get_property $cell ref_name]
  if {[get_property $cell is_buffer] || [string match sg13g2_tie* $master]} {
    continue
  }
  incr logic_count
  set logic_area [expr {$logic_area + $cell_area}]
}
set summary [open $out/summary.txt w]
puts $summary [format "cells %d area_um2 %.0f" $count $area]
puts $summary [format "cells_without_buffers_ties %d area_um2 %.0f" $logic_count $logic_area]
close $summary
puts [format "summary: %d cells, %.0f um2; without buffers and ties %d cells, %.0f um2" $count $area $logic_count $logic_area]
