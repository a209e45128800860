# One fault in the placed database, named by FAULT, for the layout stages'
# own checks, which must stop on it: a constraint that matches nothing, an
# unconstrained output, a turned macro or an unconnected supply pin.
source flow/demod/settings.tcl
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}
set build build/demod
load_design $build/3_place.odb

switch $::env(FAULT) {
  unmatched {
    set sdc $build/fault_unmatched.sdc
    set channel [open $sdc w]
    puts $channel "source constraints/traffic.sdc"
    puts $channel "set_false_path -to \[get_pins u_no_such_unit.q/D\]"
    close $channel
    read_constraints $sdc $build/fault_unmatched.sdc.log
  }
  unconstrained {
    read_constraints constraints/traffic.sdc $build/fault_unconstrained.sdc.log
    unset_output_delay -clock clk_pll [get_ports res_valid]
    check_constraints
  }
  macro {
    set macro [[ord::get_db_block] findInst $macro_sm0]
    $macro setPlacementStatus PLACED
    $macro setOrient R90
    $macro setPlacementStatus FIRM
    check_macros
  }
  supply {
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getName] eq "sg13g2_inv_1"} {
        [$inst findITerm VDD] disconnect
        break
      }
    }
    check_supplies {VDD VSS}
  }
}
puts "the $::env(FAULT) fault passed the checks"
