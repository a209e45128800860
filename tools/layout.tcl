# laypnr settings for every layout stage: sizing and buffering only, so
# that the placed netlist keeps the logic that synthesis proved, and the
# equivalence check pairs it gate for gate.
set_opt_config -keep_logic 1
