# demod: settings, libraries, design and constraints for a layout stage.
# The stage script sets start (netlist or database) and stage.
source flow/demod/settings.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set build build/demod

load_design $start
if {[info exists ::env(PNR_SETTINGS)]} {
  source $::env(PNR_SETTINGS)
}
read_constraints constraints/traffic.sdc $build/$stage.sdc.log

# Scan flops, lockup latches and clock gates are placed by the scan steps
# or stand in the netlist; repair never picks them, nor the tri-states.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_slgcp_1 sg13g2_lgcp_1 sg13g2_sighold
  sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp}
