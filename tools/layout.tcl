# laypnr settings for every layout stage: sizing and buffering only, so
# that the placed netlist keeps the logic that synthesis proved, and the
# equivalence check pairs it gate for gate.
set_opt_config -keep_logic 1

# The tree builder's own limits: skew within each tree (tree_skew), the
# slew aimed at on register pins (tree_slew), and no tree delayed as a
# whole for hold, since the clock stage pads early trees itself.
proc build_clock_trees {nets buffers fanout} {
  clock_tree_synthesis -clk_nets $nets -buf_list $buffers -sink_clustering_size $fanout \
    -max_skew $::tree_skew -max_slew $::tree_slew -apply_ndr none -no_tree_balance
}
