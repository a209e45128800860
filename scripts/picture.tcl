# Picture of a placed layout, read from its DEF
set def [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "build/demod/3_place.def"}]
set png [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "build/demod/3_place.png"}]
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(SRAM_MACROS) {
  read_lef $::env(SRAM_DIR)/lef/$macro.lef
}
read_def $def
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
# cells, macros and pins, without the supply grid and the rows
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Blockages/*" visible true

# a routed layout shows the layers that PICTURE_LAYERS names, and no fill
if {[info exists ::env(PICTURE_LAYERS)]} {
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Blockages/*" visible false
  foreach layer $::env(PICTURE_LAYERS) {
    gui::set_display_controls "Layers/$layer" visible true
  }
}
# Units in highlight colours, each a group of instance name patterns;
# clock tree and repair buffers carry no unit's name and stay plain. The
# spare cells of the late ECO take the last colour, and fill is hidden.
if {[info exists ::env(PICTURE_UNITS)]} {
  gui::set_display_controls "Instances/Physical/*" visible false
  set units {
    7 {spare_*}
    0 {u_searcher.*}
    1 {u_rake.u_finger*}
    2 {u_rake.u_combiner* u_rake.u_long_code* u_timebase.*}
    3 {u_decoder.u_deint*}
    4 {u_decoder.*}
    5 {u_cmd_port.* u_res_port.* u_reg_file.* u_pc_port.* u_rx_fifo.*}
    6 {u_clk_* u_clock_switch.* u_reset_* *reset_sync* u_rx_reset*}
  }
  # Registers carry their unit's name. Gates and buffers of the flat
  # netlist do not, so each takes the unit that most of its neighbours
  # have, over a few rounds.
  set block [ord::get_db_block]
  array set unit_of {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set name [string map {\\ {}} [$inst getName]]
    foreach {group patterns} $units {
      foreach pattern $patterns {
        if {[string match $pattern $name]} {
          set unit_of($inst) $group
          break
        }
      }
      if {[info exists unit_of($inst)]} {
        break
      }
    }
  }
  for {set round 0} {$round < 8} {incr round} {
    set found {}
    foreach inst [$block getInsts] {
      if {[info exists unit_of($inst)] || [[$inst getMaster] isBlock]} {
        continue
      }
      array unset votes
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 40} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {[info exists unit_of($neighbour)]} {
            incr votes($unit_of($neighbour))
          }
        }
      }
      set best ""
      set most 0
      foreach {group count} [array get votes] {
        if {$count > $most} {
          set best $group
          set most $count
        }
      }
      if {$best ne ""} {
        lappend found $inst $best
      }
    }
    if {[llength $found] == 0} {
      break
    }
    foreach {inst group} $found {
      set unit_of($inst) $group
    }
  }
  foreach {inst group} [array get unit_of] {
    gui::highlight_inst [$inst getName] $group
  }

  # Spares that a metal-only change put in use (PICTURE_USED_SPARES, its
  # connection list) are marked by a ruler across their cells.
  if {[info exists ::env(PICTURE_USED_SPARES)]} {
    set channel [open $::env(PICTURE_USED_SPARES)]
    array set used {}
    while {[gets $channel line] >= 0} {
      set words [split [string trim [lindex [split $line #] 0]]]
      if {[llength $words] == 3 && [regexp {^spare_\d+_\d+_[a-z0-9]+_\d+$} [lindex $words 0]]
          && ![regexp {^spare_\d+_\d+_(high|low)_\d+$} [lindex $words 2]]} {
        set used([lindex $words 0]) 1
      }
    }
    close $channel
    set dbu [$block getDbUnitsPerMicron]
    foreach name [array names used] {
      set box [[$block findInst $name] getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
      gui::add_ruler [expr {$x - 25}] [expr {$y - 25}] [expr {$x + 25}] [expr {$y + 25}] " "
      gui::add_ruler [expr {$x - 25}] [expr {$y + 25}] [expr {$x + 25}] [expr {$y - 25}] " "
    }
  }
}
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 3}]
save_image -area $area -resolution $resolution $png
