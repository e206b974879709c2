# Placement repair

source [file join [file dirname [info script]] load.tcl]
stage_begin resize
load_checkpoint 6_scan_stitch

set_dont_use $kit(dont_use)
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer)
foreach {layer adjustment} $place(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Draw the scan enable buffers into the placement
global_placement -incremental -density $place(density) -routability_driven -skip_io

# Repair slew, capacitance and fanout
set_placement_margins
estimate_parasitics -placement
repair_design
detailed_placement
puts "Timing before setup repair"
report_placement_timing 7_resize_design

# Repair setup at the slow corner
repair_timing -setup
detailed_placement
check_placement -verbose

check_endpoints
report_placement_timing 7_resize

save_checkpoint 7_resize
stage_end
