# Port groups of the hand-off checks, and their worst slack in one scene
set port_groups {
  commands       in  {cmd_valid cmd_data[*]}
  command_ready  out {cmd_ready}
  results        out {res_valid res_data[*]}
  result_ready   in  {res_ready}
  power_control  out {pc_strobe pc_bit}
  samples        in  {rx_i[*] rx_q[*]}
  scan_in        in  {scan_in[*]}
  scan_out       out {scan_out[*]}
  resets_select  in  {rst_n rx_rst_n pll_sel}
  pll_ack        out {pll_ack}
}

# Asynchronous ports: the constraints bound them from the pin to the first
# stage, or from the register to the pin, with the clock latency left out,
# so the timing models carry no clocked arc on them.
set asynchronous_groups {resets_select pll_ack}
set asynchronous_ports {rst_n rx_rst_n pll_sel pll_ack}

# Worst slack in ns of the paths from an input group or to an output
# group, or "none" where no path is timed. An empty scene takes the
# session's only one.
proc group_slack {scene direction names delay} {
  set ports [get_ports $names]
  set side [expr {$direction eq "in" ? "-from" : "-to"}]
  set scenes [expr {$scene eq "" ? {} : [list -scenes $scene]}]
  set worst ""
  foreach path_end [find_timing_paths $side $ports -path_delay $delay {*}$scenes \
                      -group_path_count 1 -endpoint_path_count 1] {
    set slack [get_property $path_end slack]
    if {![string is double -strict $slack] || abs($slack) > 1e6} continue
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return [expr {$worst eq "" ? "none" : [format %.4f $worst]}]
}

# one line a group: CONSTRAINTS MODE GROUP SETUP HOLD
proc port_slack_lines {scene constraints mode} {
  set lines {}
  foreach {group direction names} $::port_groups {
    lappend lines [format "%-8s %-8s %-14s %10s %10s" $constraints $mode $group \
      [group_slack $scene $direction $names max] [group_slack $scene $direction $names min]]
  }
  return $lines
}
