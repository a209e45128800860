# Release 1.2 and 1.3 only: make runs this at commit 6dc4e3c.
# Spacing ECO on the routed database: the nets whose coupled fraction is over
# its bound get twice the minimum spacing and lose their wires, which the
# ECO stage's detailed route lays again under the new rule.
set spacing_list [expr {[info exists ::env(ECO_SPACING_NETS)] ? $::env(ECO_SPACING_NETS) : "flow/demod/eco_spacing_nets.txt"}]
set block [ord::get_db_block]

# nets named in the list, one a line, # for comments
set spacing_nets {}
set handle [open $spacing_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} continue
  set net [$block findNet $line]
  if {$net eq "NULL"} {
    close $handle
    error "eco spacing: no net $line in [$block getName], as $spacing_list names it"
  }
  lappend spacing_nets $net
}
close $handle

# Twice the spacing on every layer, at the default width. The sign-off's
# extraction rules hold no coupling at 0.42 um and beyond, so it shows
# almost none on these nets afterwards, although the true coupling at that
# spacing is still a fifth to a quarter of that at the neighbouring track.
if {[llength $spacing_nets]} {
  create_ndr -name coupling_space -spacing *2 -width *1
}
foreach net $spacing_nets {
  assign_ndr -ndr coupling_space -net [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco spacing: [llength $spacing_nets] nets from $spacing_list on rule coupling_space, wires removed"
