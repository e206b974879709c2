# Timing repair behind the clock tree

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
stage_begin cts_repair
load_scenes 8_cts

set_dont_use $kit(dont_use)
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer)
foreach {layer adjustment} $place(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_macro $inst] || [is_pad $inst] || [string match CORE* [master_class $inst]] == 0} {
      continue
    }
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

estimate_parasitics -placement
puts "Timing behind the clock tree, before repair"
report_scene_slack

# Repair setup in every mode at both corners, where any is below the margin
if {$::worst_slack(setup) < $repair(setup_margin)} {
  repair_timing -setup -setup_margin $repair(setup_margin)
  detailed_placement
}

# Repair hold in every mode at both corners
# Shift mode is among them: its staggered groups meet where a chain passes from a
# later group to an earlier one.
set before [cell_area]
repair_timing -hold -hold_margin $repair(hold_margin)
detailed_placement
set after [cell_area]
set share [expr {($after - $before) / $after}]
puts [format "Hold repair added %.0f um2, %.1f%% of the cell area" [expr {$after - $before}] [expr {100 * $share}]]
if {$share > $repair(hold_area_share)} {
  fail [format "hold buffers take %.1f%% of the cell area" [expr {100 * $share}]]
}
check_placement -verbose

estimate_parasitics -placement
set report [open [result_path 9_cts_repair.timing.rpt] w]
puts "Timing after repair"
report_scene_slack $report
close $report
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

save_checkpoint 9_cts_repair
stage_end
