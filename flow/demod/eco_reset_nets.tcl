# Reset nets that the layout tool finds open to switching neighbours
# (its crosstalk warning in release 1.1). Only buffers are added; every
# start cell stays locked in its place.
set block [ord::get_db_block]

# Each release flop also feeds the next stage of its scan chain (a flop's
# scan input, or the lockup latch where a chain leaves the clk_rx tree),
# which can lie a millimetre away, so its net carries that wire. The scan
# branch gets a buffer of its own beside the flop, and the release net
# stays short.
foreach {synchroniser buffer} {u_core_reset_sync eco_reset_scan u_rx_reset_sync eco_rx_reset_scan} {
  set release [$block findInst "$synchroniser.u_release.q\$_DFF_PN0_"]
  set release_net [[$release findITerm Q] getNet]
  set scan_pins {}
  foreach iterm [$release_net getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" || [string match scan_lockup_* [$load getName]]} {
      lappend scan_pins [get_pins [$load getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {[llength $scan_pins] != 1} {
    error "eco reset nets: expected one scan load on [$release_net getName], found [llength $scan_pins]"
  }
  set box [$release getBBox]
  unset_dont_touch [get_nets [$release_net getName]]
  insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $scan_pins \
    -location [list [um_of [$box xMin]] [um_of [$box yMin]]] -buffer_name $buffer -net_name $buffer
  set_dont_touch [get_nets [$release_net getName]]
}

# The reset trees' own repair, where the settings do not leave it to the
# ECO stage
if {![info exists reset_tree_repair] || $reset_tree_repair} {
  source flow/demod/eco_reset_tree.tcl
}
