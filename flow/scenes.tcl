# Modes and corners

# Read a checkpoint with both corners and every mode
# Each mode reads its constraints once the clock tree stands, so that the port
# budgets count from the mean arrival at the registers.
proc load_scenes {name} {
  foreach lib [concat $::kit(slow_libs) $::kit(fast_libs)] {
    read_liberty $lib
  }
  read_db [result_path $name.odb]
  set ::clock_tree_built 1
  foreach mode $::flow(modes) {
    set sdc [format $::flow(mode_sdc) $mode]
    if {![file exists $sdc]} {
      fail "constraints $sdc not found"
    }
    utl::teeStringBegin
    read_sdc -mode $mode $sdc
    set messages [utl::teeStringEnd]
    # A cell of the other corner's library is named too, and is linked to neither
    foreach line [split $messages "\n"] {
      if {[regexp {WARNING STA-\d+.*(not found|does nothing|is empty|matches nothing)} $line]
          && ![regexp {instances are linked to} $line]} {
        fail "$sdc names objects that do not exist: $line"
      }
    }
  }
  foreach mode $::flow(modes) {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::kit(${corner}_libs)
    }
  }
  foreach mode $::flow(modes) {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode [lindex $::flow(modes) 0]
  set_extraction_rules_file $::kit(rc_rules)
}

proc scene_names {} {
  set names {}
  foreach mode $::flow(modes) {
    foreach corner {slow fast} {
      lappend names ${mode}_$corner
    }
  }
  return $names
}

# Report the worst setup and hold path of each scene
# The worst of all scenes is left in ::worst_slack(setup) and ::worst_slack(hold).
proc report_scene_slack {{file ""}} {
  array unset ::worst_slack
  foreach scene [scene_names] {
    foreach side {max min} {
      utl::teeStringBegin
      report_checks -scenes $scene -path_delay $side -group_path_count 1 -format end
      set text [utl::teeStringEnd]
      set worst ""
      foreach line [split $text "\n"] {
        if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
          if {$worst eq "" || $slack < $worst} {
            set worst $slack
          }
        }
      }
      set kind [expr {$side eq "max" ? "setup" : "hold"}]
      if {$worst ne "" && (![info exists ::worst_slack($kind)] || $worst < $::worst_slack($kind))} {
        set ::worst_slack($kind) $worst
      }
      set line [format "%-16s %-5s worst %s" $scene $kind [expr {$worst eq "" ? "none" : $worst}]]
      puts $line
      if {$file ne ""} {
        puts $file $line
      }
    }
  }
}

# Time every scene on the extracted wires, with each corner's capacitance
proc time_extracted {spef} {
  extract_parasitics -ext_model_file $::kit(rc_rules)
  puts "Writing $spef"
  write_spef $spef
  set name [file rootname [file tail $spef]]
  foreach corner {slow fast} {
    read_spef -name ${name}_$corner [corner_spef $spef $corner]
  }
  foreach mode $::flow(modes) {
    foreach corner {slow fast} {
      define_scene ${mode}_$corner -mode $mode -liberty $::kit(${corner}_libs) -spef ${name}_$corner
    }
  }
}
