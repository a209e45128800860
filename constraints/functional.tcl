# Traffic and idle: ports and crossings around the core clock named by
# core_clock. The other source keeps only the mux's own stage.
set core_period [get_property [get_clocks $core_clock] period]
set other_clock [expr {$core_clock eq "clk_pll" ? "clk_ref" : "clk_pll"}]

source constraints/environment.tcl

# command and result streams, power control and scan, against the mean
# clock arrival at the port registers. The chains begin and end on the
# core tree, and carry data only in shift.
set outside [at_mean_arrival $core_clock]
set stream_inputs [get_ports {cmd_valid cmd_data[*] res_ready scan_in[*]}]
set stream_outputs [get_ports {cmd_ready res_valid res_data[*] pc_strobe pc_bit scan_out[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $core_period}] $stream_inputs
set_input_delay {*}$outside -min 0.0 $stream_inputs
set_output_delay {*}$outside -max $output_max $stream_outputs
set_output_delay {*}$outside -min 0.0 $stream_outputs

# samples, timed at the pins against the forwarded clk_rx
set_input_delay -clock clk_rx -max 50.0 [get_ports {rx_i[*] rx_q[*]}]
set_input_delay -clock clk_rx -min 5.0 [get_ports {rx_i[*] rx_q[*]}]

# Asynchronous inputs: each enters through a synchroniser, so only its
# delay to the first stage is bounded.
set_max_delay -ignore_clock_latency 8.4771 -from [get_ports {rst_n rx_rst_n pll_sel}]
set_false_path -hold -from [get_ports {rst_n rx_rst_n pll_sel}]

# pll_ack is a clk_ref register that the chip synchronises; its wire to
# the pin is bounded instead of given a clocked budget.
set_max_delay -ignore_clock_latency 8.4771 -to [get_ports pll_ack]
set_false_path -hold -to [get_ports pll_ack]

# The receive FIFO is the only meeting of clk_rx and the core clock: Gray
# pointers and run flags through synchronisers, and words that the
# synchronised write pointer qualifies. The bound keeps pointer skew and
# word settling within one core cycle.
set_max_delay -ignore_clock_latency 8.4771 -from [get_clocks clk_rx] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks clk_rx] -to [get_clocks $core_clock]
set_max_delay -ignore_clock_latency 8.4771 -from [get_clocks $core_clock] -to [get_clocks clk_rx]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks clk_rx]

# The glitch-free mux joins the two sources: its cross-coupled enables
# and counted clears pass through synchronisers on each side, and pll_ack
# is synchronised into the core. One clk_pll period bounds them.
set_max_delay -ignore_clock_latency 8.4771 -from [get_clocks $core_clock] -to [get_clocks $other_clock]
set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks $other_clock]
set_max_delay -ignore_clock_latency 8.4771 -from [get_clocks $other_clock] -to [get_clocks $core_clock]
set_false_path -hold -from [get_clocks $other_clock] -to [get_clocks $core_clock]
