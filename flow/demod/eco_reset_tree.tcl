# Reset nets that the layout tool finds open to switching neighbours, on
# the routed database: only buffers are added.
set block [ord::get_db_block]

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
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] 1
}
repair_design
foreach net $tree_nets {
  $net setDoNotTouch 1
}
foreach inst $tree_cells {
  $inst setDoNotTouch 1
}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]]} {
    puts "eco reset nets: added [$inst getName] ([[$inst getMaster] getName])"
    $inst setDoNotTouch 1
    [[reset_output $inst] getNet] setDoNotTouch 1
  }
}
