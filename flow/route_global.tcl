# Global routing

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
stage_begin route_global
load_scenes 9_cts_repair

set_dont_use $kit(dont_use)
set_routing_layers -signal $floorplan(min_layer)-$route(max_layer) -clock $route(clock_layers)
foreach {layer adjustment} $place(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route on the grid
global_route -congestion_report_file [result_path 10_congestion.rpt] -verbose
estimate_parasitics -global_routing
puts "Timing on global routes, before repair"
report_scene_slack

# Repair on the routed wires
global_route -start_incremental
repair_design

# Repair setup only below its margin
# Called with every endpoint above it, the repair still sized 498 cells and added 653
# buffers.
if {$::worst_slack(setup) < $repair(setup_margin)} {
  repair_timing -setup -setup_margin $repair(setup_margin)
}

# Keep hold repair off the paths from the input pads to their first registers
# Hold repair on global routes padded these paths by up to 14 ns, for coupling and
# variation, though every mode meets hold there by over a nanosecond, and so broke
# capture setup. With only the pads' own nets held, it padded the next net instead.
set pad_nets [input_pad_nets $route(input_pad)]
set_dont_touch $pad_nets
repair_timing -hold -hold_margin $route(hold_margin)
unset_dont_touch $pad_nets
detailed_placement
global_route -end_incremental

# Repair antennas with diodes
repair_antennas $route(diode) -ratio_margin $route(antenna_margin)
check_placement -verbose
set antennas [check_antennas]
puts "Antenna violations on global routes: $antennas"

estimate_parasitics -global_routing
set report [open [result_path 10_route_global.timing.rpt] w]
puts "Timing on global routes, after repair"
report_scene_slack $report
close $report
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area

# Write the worst paths and the clock trees, to judge the placement before routing
set paths [result_path 10_route_global.paths.rpt]
set clocks [result_path 10_route_global.clocks.rpt]
file delete $paths $clocks
foreach scene [scene_names] {
  puts "Writing the worst paths and the clock trees of $scene"
  report_checks -scenes $scene -path_delay max -group_path_count 3 -fields {fanout slew} -digits 3 >> $paths
  report_checks -scenes $scene -path_delay min -group_path_count 3 -digits 3 >> $paths
  report_clock_latency -scenes $scene -digits 3 >> $clocks
  report_clock_skew -scenes $scene -digits 3 >> $clocks
}

save_checkpoint 10_route_global
puts "Writing [result_path 10_route_global.def]"
write_def [result_path 10_route_global.def]
stage_end
