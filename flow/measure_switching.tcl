# Slack of the scan enable and BIST mode changes

source [file join [file dirname [info script]] measure_load.tcl]
set view [env_or CHECK_VIEW scan_shift]
set corner [env_or CHECK_CORNER slow]
set spef [env_or CHECK_SPEF build/checks/final.spef]
set out [env_or CHECK_OUT build/checks/switching_${view}_$corner.tsv]
stage_begin "switching, $view view, $corner corner"

# Pick the constraints of the view
# Both scan views read one file, which takes the group clocking from scan_clocking.
switch $view {
  scan_shift {
    set mode scan_switch
    set ::scan_clocking shift
  }
  scan_capture {
    set mode scan_switch
    set ::scan_clocking capture
  }
  bist {
    set mode bist_switch
  }
  default {
    fail "no view $view"
  }
}
read_final_views $mode $corner $spef

# Name the endpoints of the change
if {$mode eq "scan_switch"} {
  set from [get_ports scan_en]
} else {
  set from [get_cells -hierarchical {u_core.u_mbist_ctrl.bist_mode*}]
}
if {[llength $from] != 1} {
  fail "found [llength $from] start points of the change, not 1"
}

# Sort an endpoint by what it controls
proc endpoint_kind {pin} {
  if {[get_property $pin is_port]} {
    return pin
  }
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  set port [get_property $pin lib_pin_name]
  if {[string match sg13g2_sdf* $cell]} {
    return "flop_$port"
  }
  if {$cell eq "sg13g2_slgcp_1"} {
    return "gate_$port"
  }
  if {[string match sg13g2_mux2* $cell]} {
    return "mux_$port"
  }
  if {[string match RM_IHPSG13_* $cell]} {
    return "macro_$port"
  }
  return "${cell}_$port"
}

proc path_line {view corner check kind count path} {
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  return [join [list $view $corner $check $kind $count [format %.3f [get_property $path slack]] $start $end] "\t"]
}

set file [open $out.part w]
puts $file "# view\tcorner\tcheck\tkind\tendpoints\tslack_ns\tstartpoint\tendpoint"

# Write the worst path of each kind of endpoint that the change reaches
foreach {check side} {setup max hold min} {
  set paths [find_timing_paths -from $from -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  set worst [dict create]
  set count [dict create]
  foreach path $paths {
    set kind [endpoint_kind [get_property $path endpoint]]
    dict incr count $kind
    if {![dict exists $worst $kind] || [get_property $path slack] < [get_property [dict get $worst $kind] slack]} {
      dict set worst $kind $path
    }
  }
  dict for {kind path} $worst {
    set line [path_line $view $corner $check $kind [dict get $count $kind] $path]
    puts $file $line
    puts $line
  }
  puts "$check: [llength $paths] endpoints from [get_full_name $from]"

  # Write the worst path of the whole view
  # The view also times the scan chains or the macro ports again, which the signed-off
  # modes cover too, and none of it may fail here either.
  set worst ""
  foreach path [find_timing_paths -path_delay $side -group_path_count 1] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  if {$worst ne ""} {
    set line [path_line $view $corner $check all 1 $worst]
    puts $file $line
    puts $line
  }
}

# Keep the worst paths of the change in full
set report [file rootname $out].rpt
report_checks -from $from -path_delay max -group_path_count 3 -fields {slew capacitance fanout} > $report
report_checks -from $from -path_delay min -group_path_count 3 -fields {slew capacitance fanout} >> $report
close $file
file rename -force $out.part $out
puts "Writing $out"
stage_end
