# Asynchronous reset, clock and clock-mux nets of a demod layout by class,
# as the coupling bounds of the clocking chapter name them. The coupling
# report measures them; a product's route step spaces them.

proc coupling_add_net {net class} {
  if {$net ne "NULL" && ![dict exists $::coupling_classes [$net getName]]} {
    dict set ::coupling_classes [$net getName] $class
  }
}

proc coupling_is_register {master} {
  expr {[$master isBlock] || [regexp {^sg13g2_(s?df|dl[hl])} [$master getName]]}
}

# Forward from a net. A clock walk goes through buffers, inverters, delay
# cells, the data inputs of two-input muxes, clock gates entered on CLK and
# the cells of the glitch-free mux. A reset walk goes through every cell but
# a register, and keeps only the nets that reach a reset or set pin, so
# that the logic which uses a released reset as data is left out.
proc coupling_walk {start class kind} {
  set queue [list $start]
  set order {}
  set next [dict create]
  set reaches [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $next [$net getName]]} continue
    dict set next [$net getName] {}
    dict set reaches [$net getName] 0
    lappend order $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set cell [$master getName]
      set pin [[$iterm getMTerm] getName]
      if {[coupling_is_register $master]} {
        if {$pin in {RESET_B SET_B}} {
          dict set reaches [$net getName] 1
        }
        continue
      }
      if {$kind eq "clock"} {
        set follow [expr {[regexp {^sg13g2_(buf|inv|dlygate)} $cell] || ([string match sg13g2_mux2_* $cell] && $pin in {A0 A1})
          || ([regexp {^sg13g2_s?lgcp} $cell] && $pin eq "CLK") || [string match u_clk_mux.* [$inst getName]]}]
        if {!$follow} continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          dict lappend next [$net getName] [[$output getNet] getName]
          lappend queue [$output getNet]
        }
      }
    }
  }
  if {$kind eq "reset"} {
    set changed 1
    while {$changed} {
      set changed 0
      dict for {name children} $next {
        if {[dict get $reaches $name]} continue
        foreach child $children {
          if {[dict get $reaches $child]} {
            dict set reaches $name 1
            set changed 1
            break
          }
        }
      }
    }
  }
  foreach net $order {
    if {$kind eq "clock" || [dict get $reaches [$net getName]]} {
      coupling_add_net $net $class
    }
  }
}

proc coupling_holds_register_reset {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[coupling_is_register [$inst getMaster]] && [[$iterm getMTerm] getName] in {RESET_B SET_B}
        && ![string match spare_* [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# Net name to class, the first class given to a net kept. Registers
# without a functional reset hold their reset pins at a tie cell's level,
# through buffers that repair put in. A spare group's tie counts by its
# loads (tie_rule loads): one that holds only spares is left out, since a
# spare's state matters only once a change uses it, and one that a
# metal-only change gave a register's reset pin is a reset net. The rule
# driver leaves out every spare tie, as release 1.2 did.
proc coupling_net_classes {block tie_rule} {
  set ::coupling_classes [dict create]

  # glitch-free mux: stage outputs, their clears, its gates and output
  foreach inst [$block getInsts] {
    if {![regexp {^u_clk_mux\.u_(pll|ref)_(stage|gate|inv)|^u_clk_mux\.u_out_gate} [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
      if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] eq "RESET_B"} {
        coupling_add_net [$iterm getNet] clock_mux
      }
    }
  }

  # reset trees below the synchronisers, then the reset ports' own nets
  foreach {class name} {reset_core u_core_reset_sync.u_release.q$_DFF_PN0_ reset_rx u_rx_reset_sync.u_release.q$_DFF_PN0_} {
    set register [$block findInst $name]
    if {$register eq "NULL"} {
      error "no synchroniser register $name"
    }
    coupling_walk [[$register findITerm Q] getNet] $class reset
  }
  foreach port {rst_n rx_rst_n} {
    coupling_walk [[$block findBTerm $port] getNet] reset_port reset
  }

  foreach inst [$block getInsts] {
    if {[string match sg13g2_tie* [[$inst getMaster] getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"
            && (![string match spare_* [$inst getName]]
                || ($tie_rule eq "loads" && [coupling_holds_register_reset [$iterm getNet]]))} {
          coupling_walk [$iterm getNet] reset_tie reset
        }
      }
    }
  }

  # clock trees from the clock ports, and the test muxes' selects
  foreach port {clk_pll clk_ref clk_rx clk_scan} {
    coupling_walk [[$block findBTerm $port] getNet] clock clock
  }
  foreach inst [$block getInsts] {
    if {[string match u_clk_*_test_mux.* [$inst getName]]} {
      coupling_add_net [[$inst findITerm S] getNet] clock_select
    }
  }
  return $::coupling_classes
}
