# Reset nets that the layout tool finds open to switching neighbours
# (its crosstalk warning in release 1.1). Only buffers are added; every
# start cell stays locked in its place.
set block [ord::get_db_block]

# The core's release flop also feeds the next flop of its scan chain, 1 mm
# away at the command port, so its net carries that wire. The scan branch
# gets a buffer of its own beside the flop, and the release net stays short.
set release [$block findInst {u_core_reset_sync.u_release.q$_DFF_PN0_}]
set release_net [[$release findITerm Q] getNet]
set scan_pins {}
foreach iterm [$release_net getITerms] {
  if {[[$iterm getMTerm] getName] eq "SCD"} {
    lappend scan_pins [get_pins [[$iterm getInst] getName]/SCD]
  }
}
if {[llength $scan_pins] != 1} {
  error "eco reset nets: expected one scan load on [$release_net getName], found [llength $scan_pins]"
}
set box [$release getBBox]
unset_dont_touch [get_nets [$release_net getName]]
insert_buffer -buffer_cell sg13g2_buf_1 -load_pins $scan_pins \
  -location [list [um_of [$box xMin]] [um_of [$box yMin]]] -buffer_name eco_reset_scan -net_name eco_reset_scan
set_dont_touch [get_nets [$release_net getName]]

# A product whose reset nets are spaced before routing skips this repair.
if {[info exists reset_tree_repair] && !$reset_tree_repair} {
  return
}

# The reset trees are opened to repair once. It buffers the long top nets
# that it counts at risk, and its new buffers join the tree, kept from
# later repair like the rest.
set tree_nets {}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] && [regexp {^reset_(core|receive)_} [$net getName]]} {
    lappend tree_nets $net
  }
}
set tree_cells {}
foreach net $tree_nets {
  $net setDoNotTouch 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$inst isDoNotTouch]} {
      lappend tree_cells $inst
      $inst setDoNotTouch 0
    }
  }
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
repair_design
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    puts "eco reset nets: added [$inst getName] ([[$inst getMaster] getName])"
    $inst setDoNotTouch 1
    [[reset_output $inst] getNet] setDoNotTouch 1
  }
}
