# demod24: twice the minimum spacing, before any wire is drawn, on the nets
# whose coupling demod's late ECO had to mend on its routed layout: every
# net of the two reset release trees and the glitch-free clock mux's own
# nets (doc/clocking.rst, coupling bounds).
set block [ord::get_db_block]
create_ndr -name coupling_space -spacing *2 -width *1
set spaced 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[regexp {^reset_(core|receive)_} $name] || [string match u_clk_mux.* $name] || [string match eco_reset_* $name]} {
    assign_ndr -ndr coupling_space -net $name
    incr spaced
  }
}
if {$spaced == 0} {
  fail "route spacing: no reset tree or clock mux net found"
}
puts "route: $spaced reset tree and clock mux nets on rule coupling_space"
