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
  set_extraction_rules_file $::kit(rc_rules)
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

# Find the nets from the input pads through buffers and inverters to the first cells
# that are neither, clock nets left out
proc input_pad_nets {pad_master} {
  set nets {}
  set queue {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $pad_master} {
      set net [[$inst findITerm p2c] getNet]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        lappend queue $net
      }
    }
  }
  while {[llength $queue] > 0} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} {
      continue
    }
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[[$iterm getInst] getMaster] getName]
      if {[string match sg13g2_buf_* $master] || [string match sg13g2_inv_* $master]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return [get_nets [dict keys $nets]]
}

# Copy a parasitics file for one corner with its capacitance scaled
# The copy is written under a name of its own and then moved, so that jobs that run
# side by side never read half a file.
proc corner_spef {path corner} {
  set factor [dict get $::parasitics(cap_scale) $corner]
  if {$factor == 1.0} {
    return $path
  }
  set scaled "[file rootname $path]_$corner.spef"
  set part "$scaled.[pid]"
  set in [open $path r]
  set out [open $part w]
  set units 0
  while {[gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT ([0-9.eE+-]+) (\S+)$} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      incr units
    }
    puts $out $line
  }
  close $in
  close $out
  if {$units != 1} {
    file delete $part
    fail "$path has $units capacitance unit lines, not 1"
  }
  file rename -force $part $scaled
  return $scaled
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
