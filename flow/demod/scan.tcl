# Scan flops: each plain flop but the glitch-free mux's own becomes its
# mux-D twin under the same name and place. Scan enable joins scan_en now;
# scan data waits for the chains, which follow the placement.
set scan_twins {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} continue
  set name [$inst getName]
  set excluded 0
  foreach pattern $scan_excluded {
    if {[string match $pattern $name]} {
      set excluded 1
    }
  }
  if {$excluded} {
    incr kept
    continue
  }
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  $inst rename "$name.plain"
  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $scan_twins $master]] $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  $twin setOrient $orient
  $twin setLocation {*}$location
  $twin setPlacementStatus $status
  incr swapped
}
puts "floorplan: $swapped scan flops swapped in, $kept flops of the clock mux left plain"
