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
repair_timing -setup -setup_margin $repair(setup_margin)

# Keep hold repair off the nets behind the input pads
# Hold repair on global routes padded the scan-in pins by up to 14 ns, though every
# mode meets hold there by over a nanosecond, and so broke capture setup.
set pad_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $route(input_pad)} {
    set net [[$inst findITerm p2c] getNet]
    if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
      lappend pad_nets [get_nets [$net getName]]
    }
  }
}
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

save_checkpoint 10_route_global
stage_end
