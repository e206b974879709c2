# Common stage steps

source [file join [file dirname [info script]] settings.tcl]

proc stage_begin {name} {
  set ::stage(name) $name
  set ::stage(start) [clock seconds]
  puts "== $name"
  file mkdir $::flow(results)
}

proc stage_end {} {
  set seconds [expr {[clock seconds] - $::stage(start)}]
  puts "== $::stage(name) done in $seconds s"
}

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc result_path {name} {
  return [file join $::flow(results) $name]
}

proc read_libraries {} {
  foreach lib $::kit(slow_libs) {
    read_liberty $lib
  }
}

proc load_checkpoint {name} {
  read_libraries
  read_db [result_path $name.odb]
  read_constraints
}

proc save_checkpoint {name} {
  puts "Writing [result_path $name.odb]"
  write_db [result_path $name.odb]
}

# Read the constraints strictly
proc read_constraints {} {
  if {![file exists $::flow(sdc)]} {
    fail "constraints $::flow(sdc) not found"
  }
  utl::teeStringBegin
  read_sdc $::flow(sdc)
  set messages [utl::teeStringEnd]
  set unmatched {}
  foreach line [split $messages "\n"] {
    if {[regexp {WARNING STA-\d+.*(not found|does nothing|is empty|matches nothing)} $line]} {
      lappend unmatched $line
    }
  }
  if {[llength $unmatched] > 0} {
    fail "$::flow(sdc) names objects that do not exist ([llength $unmatched] warnings)"
  }
  source $::kit(rc)
}

# Stop on unconstrained endpoints
proc check_endpoints {} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints
  set messages [utl::teeStringEnd]
  if {[regexp {There (is|are) (\d+) unconstrained endpoint} $messages -> verb count]} {
    fail "$count unconstrained endpoints"
  }
  puts "Every endpoint is constrained"
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
  return [expr {round(floor($value / $step + 1e-9)) * $step}]
}

proc master_class {inst} {
  return [[$inst getMaster] getType]
}

proc is_macro {inst} {
  return [expr {[master_class $inst] eq "BLOCK"}]
}

proc is_pad {inst} {
  return [string match PAD* [master_class $inst]]
}

# Time the slow corner with on-chip variation and clock uncertainty
proc set_placement_margins {} {
  set_timing_derate -early [expr {1.0 - $::place(ocv)}]
  set_timing_derate -late [expr {1.0 + $::place(ocv)}]
  set_clock_uncertainty -setup $::place(uncertainty) [all_clocks]
}

# Report timing from placement parasitics
proc report_placement_timing {name} {
  estimate_parasitics -placement
  set report [result_path $name.timing.rpt]
  puts "Writing $report"
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_design_area
  report_worst_slack -max -digits 3 > $report
  report_tns -max -digits 3 >> $report
  report_design_area >> $report
  report_checks -path_delay max -group_path_count $::place(report_paths) -format end >> $report
  report_checks -path_delay max -group_path_count 3 -fields {slew capacitance fanout} >> $report
}
