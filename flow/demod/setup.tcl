# demod: settings, libraries, design and constraints for a layout stage.
# The stage script sets start (netlist or database) and stage.
# The product's settings: demod's, or a derivative's (PRODUCT), which
# start from demod's.
set product [expr {[info exists ::env(PRODUCT)] ? $::env(PRODUCT) : "demod"}]
source flow/$product/settings.tcl
# a trial's changed settings, never set in a committed build
if {[info exists ::env(LAYOUT_OVERRIDES)]} {
  source $::env(LAYOUT_OVERRIDES)
}
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set build [expr {[info exists ::env(LAYOUT_BUILD)] ? $::env(LAYOUT_BUILD) : "build/demod"}]

# a bare name is a database of the build folder
if {[file dirname $start] eq "."} {
  set start $build/$start
}
load_design $start
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}

# traffic alone, or each mode that the stage names at each of its corners
if {[info exists stage_modes]} {
  define_scenes $stage_modes $stage_corners
  foreach mode $stage_modes {
    read_constraints constraints/$mode.sdc $build/$stage.$mode.sdc.log $mode
  }
} else {
  read_constraints constraints/traffic.sdc $build/$stage.sdc.log
}

# Scan flops, lockup latches and clock gates are placed by the scan steps
# or stand in the netlist; repair never picks them, nor the tri-states.
set_dont_use {sg13g2_sdf* sg13g2_dlh* sg13g2_dll* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}

# The glitch-free mux's gates keep the cells and pins chosen for equal rise
# and fall delays.
set_dont_touch [get_cells u_clk_mux.u_*_gate]
