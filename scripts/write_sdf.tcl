# SDF of a routed database at one corner, and its netlist, for gate-level
# simulation. SDF_DATABASE, SDF_CORNER (a corner of the libraries),
# SDF_SPEF (that corner's parasitics), SDF_OUT and SDF_NETLIST (if set)
# name the files.
foreach file [lsort [glob flow/lib/*.tcl]] {
  source $file
}

read_db $::env(SDF_DATABASE)
read_libraries $::env(SDF_CORNER)
set_thread_count $::env(THREADS)

# drivers and loads at the ports, as every mode has them
source constraints/environment.tcl

read_spef $::env(SDF_SPEF)

# Arcs that no constrained path uses are written too: without a mode's
# case analysis, both sources pass the glitch-free mux.
write_sdf -divider . -digits 4 -compute_unused_arcs $::env(SDF_OUT)
if {[info exists ::env(SDF_NETLIST)]} {
  write_verilog $::env(SDF_NETLIST)
}
puts "sdf: $::env(SDF_CORNER) delays of $::env(SDF_DATABASE) in $::env(SDF_OUT)"
