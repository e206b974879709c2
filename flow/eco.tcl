# Timing repair on the routed design

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
stage_begin eco
load_scenes 11_route

set_dont_use $kit(dont_use)
set_routing_layers -signal $floorplan(min_layer)-$route(max_layer) -clock $route(clock_layers)
foreach {layer adjustment} $place(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set block [ord::get_db_block]

# Time the routed wires as sign-off does
time_extracted [result_path 12_eco_routed.spef]
puts "Timing of the routed design, before the repair"
report_scene_slack
set setup $::worst_slack(setup)
set hold $::worst_slack(hold)
if {$setup >= $eco(setup_margin) && $hold >= $eco(hold_margin)} {
  puts [format "Setup %.3f ns and hold %.3f ns meet their margins: nothing to repair" $setup $hold]
  save_checkpoint 12_eco
  stage_end
  exit 0
}

# Note each cell's master, place and nets
proc cell_states {} {
  set states {}
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $states
}
set before [cell_states]

# Repair setup, then hold, on the extracted wires
# Each repair runs only where the extracted timing misses its margin. Called on a
# layout whose extracted hold was +0.09 ns at worst, the hold repair still found 419
# endpoints under its margin and added 2,234 buffers.
global_route -start_incremental
if {$setup < $eco(setup_margin)} {
  repair_timing -setup -setup_margin $eco(setup_margin)
}
if {$hold < $eco(hold_margin)} {
  set pad_nets [input_pad_nets $route(input_pad)]
  set_dont_touch $pad_nets
  repair_timing -hold -hold_margin $eco(hold_margin)
  unset_dont_touch $pad_nets
}

# Legalize the new and resized cells with the others held in place
set held {}
set after [cell_states]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [dict get $after $name]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Take the wires off every net whose pins changed or moved
set after [cell_states]
set touched {}
dict for {name state} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
    continue
  }
  foreach net [lindex $state 3] {
    if {$net ne ""} {
      dict set touched $net 1
    }
  }
}
dict for {name state} $before {
  if {![dict exists $after $name]} {
    foreach net [lindex $state 3] {
      if {$net ne ""} {
        dict set touched $net 1
      }
    }
  }
}
set rewired 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rewired
}
set changed 0
dict for {name state} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $state} {
    incr changed
  }
}
puts "Repair changed or added $changed cells; $rewired nets are routed again"
global_route -end_incremental

# Route the changed nets on the tracks
detailed_route \
  -bottom_routing_layer $route(min_layer) \
  -top_routing_layer $route(max_layer) \
  -droute_end_iter $route(drc_iterations) \
  -output_drc [result_path 12_eco_drc.rpt] \
  -verbose 1
set antennas [check_antennas -report_file [result_path 12_eco_antenna.rpt]]
puts "Antenna violations after the repair: $antennas"

# Time the repaired design
time_extracted [result_path 12_eco_repaired.spef]
set report [open [result_path 12_eco.timing.rpt] w]
puts "Timing of the routed design, after the repair"
report_scene_slack $report
close $report
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area

save_checkpoint 12_eco
stage_end
