# demod routing: global route, judged before anything else; antenna
# repair, fill without decap, detailed route
set start 4_cts.odb
set stage 5_route
set stage_corners {slow_1p08V_125C fast_1p32V_m40C}
set stage_modes {traffic idle shift}
set ::clock_tree_built 1
source flow/demod/setup.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_routing_layer-$max_routing_layer
set block [ord::get_db_block]

# the settings' steps before global route
if {[info exists route_steps]} {
  foreach step $route_steps {
    source $step
  }
}

# global route
dict for {layer share} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $share
}
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes "route: global"
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 > $build/5_1_global.timing.txt
save_stage $build/5_1_global

# Detailed routing starts only from global routes with timing nearly met.
if {[worst_slack -max] < $route_slack_floor} {
  fail [format "setup WNS %.3f ns at global route, below %.2f ns; see %s" [worst_slack -max] $route_slack_floor $build/5_1_global.timing.txt]
}

# setup and hold on the global routes
repair_design
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_scenes "route: repaired"

# antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin $antenna_margin
detailed_placement
check_placement

# fill, then the detailed route
filler_placement $fill_cells
global_connect
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $build/5_route.drc.rpt -verbose 1
check_antennas -report_file $build/5_route.antenna.txt

estimate_parasitics -placement
save_stage $build/$stage
write_verilog $build/5_route.v
