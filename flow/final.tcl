# Fill cells and final views

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
stage_begin final
load_scenes 12_eco

# Fill the rows
filler_placement $final(fillers)

# Take the fill off the row above the process monitor
# That row's lower rail stops at the keep-out, so fill there would be cut off from
# the supply grid. The band reaches two rows past the keep-out's side, where the
# rail ends short of it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
lassign $floorplan(keepout) keep_x0 keep_y0 keep_x1 keep_y1
set above_x0 [expr {[$core xMin] + [dbu $keep_x0]}]
set above_x1 [expr {[$core xMin] + [dbu $keep_x1] + 2 * $row_height}]
set above_y0 [expr {[$core yMin] + [dbu $keep_y1]}]
set above_y1 [expr {$above_y0 + $row_height}]
set removed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $final(fillers)} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMin] < $above_x1 && [$box xMax] > $above_x0 && [$box yMin] < $above_y1 && [$box yMax] > $above_y0} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
puts "Took $removed fill cells off the row above the process monitor"
global_connect
check_placement -verbose

# Rename nets that share an instance's name
# Verilog keeps instances and wires in one namespace, and the scan enable tree names
# its buffers and their nets alike.
set renamed 0
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename [$net getName]_net
    incr renamed
  }
}
puts "Renamed $renamed nets that shared an instance's name"

# Write the final views
# The database and DEF go out before extraction, which drops the router's patches.
save_checkpoint final
puts "Writing [result_path final.def]"
write_def [result_path final.def]
puts "Writing [result_path final.v]"
write_verilog -remove_cells $final(fillers) [result_path final.v]

# Write the process monitor's box, which fill must keep out of
set nofill [open [result_path final.nofill] w]
puts $nofill [format "%.3f %.3f %.3f %.3f" \
  [expr {[microns [$core xMin]] + $keep_x0}] [expr {[microns [$core yMin]] + $keep_y0}] \
  [expr {[microns [$core xMin]] + $keep_x1}] [expr {[microns [$core yMin]] + $keep_y1}]]
close $nofill

# Time the extracted layout in every mode and corner
time_extracted [result_path final.spef]
set report [open [result_path final.timing.rpt] w]
puts "Timing of the extracted layout"
report_scene_slack $report
close $report
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area
stage_end
