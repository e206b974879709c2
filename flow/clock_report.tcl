# Clock report of the final layout

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clocks.tcl]
set corner [env_or FLOW_CORNER slow]
stage_begin "clock report, $corner corner"

# Read the final layout in the main mode at one corner
# Arrivals are read pin by pin, and several corners in one session would mix them.
foreach lib $kit(${corner}_libs) {
  read_liberty $lib
}
read_db [result_path final.odb]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file $final(rc_rules)

set report [result_path final_clocks_$corner.rpt]
puts "Writing $report"
report_clock_latency
report_clock_latency > $report
set file [open $report a]
report_group_arrival "$corner: " $file
close $file
stage_end
