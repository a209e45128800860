# demod layout settings, by stage. Lengths in um.

# floorplan: a 1.6:1 core for 52% utilisation of cells and macros. The
# placed cells (1.191 mm2), about 0.05 mm2 for the clock tree and hold
# buffers, and the macros (0.758 mm2) give 3.845 mm2 of core.
set core_width 2480.0
set core_height 1550.0
set core_margin 11.34
set macro_halo 30.0

# Units by region: the searcher and the rake (with the deinterleaver) in
# fences over the west part, the searcher's drain in a fence under SE,
# with a band between them for the command port, register file, receive
# FIFO and time base; the decoder in the east. The fences are planned at
# region_density: at 0.80 the layout routed 1.5% less wire than at 0.70,
# with 0.25 ns less setup slack. A free strip of free_strip um runs
# between the rake and the decoder.
set region_density 0.80
set free_strip 60.0
set unit_fences {searcher drain rake}
set unit_patterns {
  drain {u_searcher.u_drain.*}
  searcher {u_searcher.*}
  rake {u_rake.* u_decoder.u_deint.*}
  band {u_cmd_port.* u_reg_file.* u_rx_fifo.* u_timebase.*}
  free {u_res_port.* u_pc_port.* u_clk* u_clock* u_*reset*}
  decoder {u_decoder.*}
}
set sample_registers {u_rx_fifo.in_*}
set sample_depth 60.0
set sample_margin 20.0
set clock_gap 140.0
set path_channel 150.0

# macros by instance
set macro_se u_searcher.u_se_ram.u_macro
set macro_di u_decoder.u_deint.u_di_ram.u_macro
set macro_sm0 u_decoder.u_metric.u_sm0.u_macro
set macro_sm1 u_decoder.u_metric.u_sm1.u_macro
set macro_sm2 u_decoder.u_metric.u_sm2.u_macro
set macro_pm0 u_decoder.u_path.u_pm0.u_macro
set macro_pm1 u_decoder.u_path.u_pm1.u_macro

# The add-compare-select registers stay in a box where SM2, SM0 and SM1
# meet, so every metric pin lies within reach of one cycle.
set acs_registers {u_decoder.u_acs.*}
set acs_box_size 110.0

# cells held in the south gap beside the clock pins
set clock_root_cells {u_clk_mux.* u_clk_core_test_mux.*}
set rx_clock_mux u_clk_rx_test_mux.u_cell

# pins by edge
set west_pins {rx_i[*] rx_q[*] clk_rx rx_rst_n cmd_valid cmd_data[*] cmd_ready}
set east_pins {res_valid res_data[*] res_ready pc_strobe pc_bit}
set south_pins {clk_pll clk_ref clk_scan rst_n pll_sel pll_ack scan_mode scan_en scan_in[*] scan_out[*]}
set clock_pins {clk_pll clk_ref clk_scan}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2

# routing: signals up to Metal5, TopMetal2 left to the chip
set min_routing_layer Metal2
set max_routing_layer Metal5

# power grid
set rail_width 0.44
set strap_metal5_width 2.0
set strap_metal5_pitch 75.6
set strap_top_width 2.2
set strap_top_pitch 37.8
set macro_strap_width 2.0
set macro_strap_pitch 20.0

# scan: the glitch-free mux's own flops stay plain, and no chain ends on
# the first stage of a synchroniser
set scan_chains 8
set scan_excluded {u_clk_mux.*}
set sync_first_stage {*.meta$*}
set lockup_cell sg13g2_dllrq_1

# placement
set place_density 0.70

# Spare groups and the release flops' scan buffers on the legal
# placement, the coupled nets' spacing rule before global route, and one
# repair of the reset trees on the routed wires: the steps that release
# 1.2 made as a late ECO on the routed layout. The trees are not opened to
# repair at placement, which would buffer every net near a reset pin on
# estimated wires and hold the buffers from later repair.
set place_steps {flow/demod/place_spares.tcl}
set route_steps {flow/demod/route_spacing.tcl}
set eco_steps {flow/demod/eco_reset_tree.tcl}
set reset_tree_repair 0

# Classes of the coupling report on the spacing rule, and of the clock
# nets only those with one load. Every clock net spaced in the fences at
# 0.80 took setup at global route from +0.40 ns to -0.98 ns through detours
# (1,008 tracks over the adjusted capacity against 646). Without them two
# single-load nets of a few fF went over the bound (0.273 and 0.251),
# while no clock net with more loads came above 0.16.
set spacing_classes {reset_core reset_rx reset_port reset_tie clock clock_mux clock_select}
set spacing_clock_loads 1

# clock trees: IHP's fanout limit of 8 on every clock net. Gates and
# free registers go in parts of at most 64 sinks within 200 um, and every
# part's head sits at the same depth below the trunk. The tree builder's
# cells and limits serve clk_rx and the glitch-free mux's own flops.
set clock_fanout 8
set head_sinks 64
set head_span 200.0
set head_buffer sg13g2_buf_2
set tap_buffer sg13g2_buf_8
set leaf_buffer sg13g2_buf_4
set trunk_buffer sg13g2_buf_16
set trunk_step 1200.0
set root_count 2
set root_buffer sg13g2_buf_16
set region_buffer sg13g2_buf_16
set tree_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set tree_skew 0.3
set tree_slew 0.2
set balance_window 0.2
set pad_buffer sg13g2_buf_2
set hold_margin 0.05
# clock wires of the placement estimate (kohm/um, pF/um), fitted to r11's routed clk_core tree at the slow corner
set clock_wire_resistance 1.66e-3
set clock_wire_capacitance 1.15e-4

# routing: the router's share of each layer kept free at global route,
# most on the crowded lower layers
set layer_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_margin 15
set route_slack_floor -0.3
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# reset release: a balanced tree below each synchroniser's bypass mux,
# built at placement, at most reset_fanout pins a net and the slew at every
# pin within reset_slew (ns) at the slow corner
set reset_synchronisers {core u_core_reset_sync receive u_rx_reset_sync}
set reset_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set reset_fanout 8
set reset_slew 0.25
