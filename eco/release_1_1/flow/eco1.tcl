# ECO 1 on the routed layout

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] scenes.tcl]
stage_begin eco1

# Take the start, the cone's edits and the step to begin at
set start [env_or ECO_START build/flow/final.odb]
set edits [env_or ECO_EDITS [result_path eco1_edits.tcl]]
set restart [env_or ECO_FROM edit]
if {$restart ni {edit route repair}} {
  fail "ECO_FROM is $restart, not edit, route or repair"
}
source $edits
set prefix eco1

# Read the start with every mode and corner
# load_scenes reads from the results folder, so the release's folder stands in for
# it while the start is read. A restart reads this stage's database of the step
# before.
if {$restart eq "edit"} {
  set results $flow(results)
  set flow(results) [file dirname $start]
  load_scenes [file rootname [file tail $start]]
  set flow(results) $results
  file mkdir $flow(results)
  puts "Read $start"
} else {
  set previous [dict get {route eco1_place repair eco1_route} $restart]
  load_scenes $previous
  puts "Read [result_path $previous.odb] to restart at $restart"
}

set_dont_use $kit(dont_use)
set_routing_layers -signal $floorplan(min_layer)-$route(max_layer) -clock $route(clock_layers)
foreach {layer adjustment} $place(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set db [ord::get_db]
set block [ord::get_db_block]

# Apply the cone file's edits
proc eco_net {kind args} {
  switch $kind {
    net {
      set net [$::block findNet [lindex $args 0]]
    }
    pin {
      lassign $args inst_name pin
      set inst [$::block findInst $inst_name]
      if {$inst eq "NULL"} {
        fail "cone source $inst_name is not in the layout"
      }
      set iterm [$inst findITerm $pin]
      set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
    }
    port {
      set bterm [$::block findBTerm [lindex $args 0]]
      set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    }
  }
  if {$net eq "NULL"} {
    fail "no net for the cone source $kind $args"
  }
  return $net
}

proc eco_cell {name master_name} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no master $master_name for $name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    fail "$name is in the layout already"
  }
  lappend ::new_cells [odb::dbInst_create $::block $master $name]
}

proc eco_output {cell pin net_name} {
  if {[$::block findNet $net_name] ne "NULL"} {
    fail "$net_name is in the layout already"
  }
  set net [odb::dbNet_create $::block $net_name]
  [[$::block findInst $cell] findITerm $pin] connect $net
}

proc eco_input {cell pin kind args} {
  [[$::block findInst $cell] findITerm $pin] connect [eco_net $kind {*}$args]
}

proc eco_register {name pin kind args} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "register $name is not in the layout"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend ::old_inputs [$old getName]
    $iterm disconnect
  }
  $iterm connect [eco_net $kind {*}$args]
}

# Note each cell's master, place and the net on each pin
proc cell_states {} {
  set states {}
  foreach inst [$::block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set states [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
  }
  return $states
}

# List the nets whose pins changed between two notes
# A cell that moved or changed its master touches every net on it, another only the
# nets that its pins left or joined.
proc touched_nets {before after} {
  set touched {}
  dict for {name state} $after {
    if {![dict exists $before $name]} {
      foreach {pin net} [lindex $state 3] {
        dict set touched $net 1
      }
      continue
    }
    set old [dict get $before $name]
    if {[lrange $old 0 2] ne [lrange $state 0 2]} {
      foreach {pin net} [concat [lindex $old 3] [lindex $state 3]] {
        dict set touched $net 1
      }
      continue
    }
    foreach {pin net} [lindex $state 3] {
      set was [dict get [lindex $old 3] $pin]
      if {$was ne $net} {
        dict set touched $was 1
        dict set touched $net 1
      }
    }
  }
  dict for {name state} $before {
    if {![dict exists $after $name]} {
      foreach {pin net} [lindex $state 3] {
        dict set touched $net 1
      }
    }
  }
  set nets {}
  foreach name [dict keys $touched] {
    set net [$::block findNet $name]
    if {$name ne "" && $net ne "NULL" && ![$net isSpecial]} {
      lappend nets $name
    }
  }
  return [lsort $nets]
}

# Count the start cells that moved
proc moved_cells {before after} {
  set moved 0
  dict for {name state} $after {
    if {[string match ${::prefix}_* $name]} {
      continue
    }
    if {[dict exists $before $name] && [lrange [dict get $before $name] 1 2] ne [lrange $state 1 2]} {
      incr moved
    }
  }
  return $moved
}

# Legalize the given cells with every other placed cell locked
proc legalize {cells} {
  set moving {}
  foreach inst $cells {
    dict set moving [$inst getName] 1
  }
  set held {}
  foreach inst [$::block getInsts] {
    if {![dict exists $moving [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Route the nets whose wires were taken off, and cure antennas
proc route_touched {name} {
  detailed_route \
    -bottom_routing_layer $::route(min_layer) \
    -top_routing_layer $::route(max_layer) \
    -droute_end_iter $::route(drc_iterations) \
    -output_drc [result_path ${name}_drc.rpt] \
    -verbose 1
  set antennas [check_antennas -report_file [result_path ${name}_antenna.rpt]]
  puts "Antenna violations after routing: $antennas"
  if {$antennas > 0} {
    repair_antennas $::route(diode) -ratio_margin $::route(antenna_margin)
    detailed_route \
      -bottom_routing_layer $::route(min_layer) \
      -top_routing_layer $::route(max_layer) \
      -droute_end_iter $::route(drc_iterations) \
      -output_drc [result_path ${name}_drc.rpt] \
      -verbose 1
    set antennas [check_antennas -report_file [result_path ${name}_antenna.rpt]]
    puts "Antenna violations after the antenna repair: $antennas"
  }
  set markers 0
  if {[file exists [result_path ${name}_drc.rpt]]} {
    set drc [open [result_path ${name}_drc.rpt] r]
    set markers [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
  }
  puts "Routing violations: $markers"
  if {$markers > 0 || $antennas > 0} {
    fail "routing left $markers violations and $antennas antenna violations"
  }
}

proc destroy_wires {nets} {
  foreach name $nets {
    set wire [[$::block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc write_list {name values} {
  set file [open [result_path $name] w]
  puts $file [join $values "\n"]
  close $file
}

proc read_list {name} {
  set file [open [result_path $name] r]
  set values [split [string trim [read $file]] "\n"]
  close $file
  return $values
}

# Report the worst slack into the changed registers and through the cones' sources
# Each side is the worst of every mode and corner.
proc touched_slack {} {
  set endpoints {}
  foreach name $::eco_registers {
    lappend endpoints [get_pins $name/D]
  }
  set sources {}
  foreach source $::eco_sources {
    lassign $source kind name pin
    lappend sources [expr {$kind eq "port" ? [get_ports $name] : [get_pins $name/$pin]}]
  }
  set figures {}
  foreach {paths option pins} [list into -to $endpoints from -through $sources] {
    foreach side {max min} {
      set worst ""
      foreach scene [scene_names] {
        utl::teeStringBegin
        report_checks -scenes $scene -path_delay $side $option $pins -group_path_count 1 -format end
        set text [utl::teeStringEnd]
        foreach line [split $text "\n"] {
          if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
            if {$worst eq "" || $slack < $worst} {
              set worst $slack
            }
          }
        }
      }
      lappend figures "$paths [expr {$side eq "max" ? "setup" : "hold"}] $worst"
    }
  }
  return $figures
}

# Count the slew, load and fanout violations on the patch's pins
proc patch_limit_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  set text [utl::teeStringEnd]
  return [regexp -all -line "^\\s*${::prefix}_\\S+" $text]
}

# Count the cells that read a net, diodes left out
proc net_readers {net} {
  set readers [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::route(diode)} {
      incr readers
    }
  }
  return $readers
}

proc fill_cells {} {
  set cells {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] in $::final(fillers)} {
      lappend cells $inst
    }
  }
  return $cells
}

if {$restart eq "edit"} {
  # Time the start on extracted wires
  time_extracted [result_path eco1_start.spef]
  puts "Timing of the start"
  report_scene_slack
  set slack_before [touched_slack]
  write_list eco1_slack_before.txt $slack_before

  # Take the fill out
  # final.tcl lays it again, with the same names in every gap that the patch leaves
  # alone.
  set fill [fill_cells]
  set fill_removed [llength $fill]
  foreach inst $fill {
    odb::dbInst_destroy $inst
  }
  puts "Took out $fill_removed fill cells"
  set before [cell_states]

  # Copy the cones and move the registers' D inputs to them
  global_route -start_incremental
  set new_cells {}
  set old_inputs {}
  apply_edits
  puts "Made [llength $new_cells] cells and moved [llength $old_inputs] register inputs"

  # Sweep the old gates that no longer drive anything
  # A net counts as dead when only antenna diodes read it. Registers, macros, pads,
  # clock and delay cells stay whatever they drive.
  set kept_masters {^sg13g2_(s?dfr|s?dl|lgcp|slgcp|dlygate|sighold|antennanp|IOPad|Corner|Filler)}
  set removed {}
  set queue $old_inputs
  while {[llength $queue] > 0} {
    set net [$block findNet [lindex $queue 0]]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || [$net isSpecial] || [net_readers $net] > 0} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master getType] ne "CORE" || [$inst isDoNotTouch] || [regexp $kept_masters [$master getName]]} {
        continue
      }
      set dead 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [net_readers [$output getNet]] > 0} {
          set dead 0
        }
      }
      if {!$dead} {
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [[$input getNet] getName]
        }
      }
      lappend removed [list [$inst getName] [$master getName]]
      odb::dbInst_destroy $inst
    }
    # Take a net off with its diodes once nothing drives it
    set driven [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr driven
      }
    }
    if {!$driven} {
      foreach iterm [$net getITerms] {
        lappend removed [list [[$iterm getInst] getName] [[[$iterm getInst] getMaster] getName]]
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $net
    }
  }
  puts "Swept [llength $removed] dead cells"
  write_list eco1_removed.txt [lmap cell $removed {join $cell "\t"}]
  save_checkpoint eco1_edit

  # Place each new cell at the mean of its neighbours
  # A start net counts only its driver, whose other loads may lie anywhere. A new
  # net counts every cell on it, weighted by one over its other pins. Twenty sweeps
  # spread the cone's cells evenly between its sources and its registers.
  set links {}
  foreach inst $new_cells {
    set name [$inst getName]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set others {}
      foreach other [$net getITerms] {
        if {[$other getInst] eq $inst} {
          continue
        }
        if {[string match ${prefix}_* [$net getName]] || [$other isOutputSignal]} {
          lappend others [$other getInst]
        }
      }
      foreach other $others {
        dict lappend links $name [list $other [expr {1.0 / [llength $others]}]]
      }
    }
  }
  set position {}
  foreach inst [concat {*}[lmap {name neighbours} $links {lmap link $neighbours {lindex $link 0}}]] {
    if {![dict exists $position [$inst getName]] && ![string match ${prefix}_* [$inst getName]]} {
      set box [$inst getBBox]
      dict set position [$inst getName] [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    }
  }
  for {set sweep 0} {$sweep < 20} {incr sweep} {
    foreach inst $new_cells {
      set name [$inst getName]
      set x 0.0
      set y 0.0
      set weight 0.0
      foreach link [dict get $links $name] {
        lassign $link other share
        set other_name [$other getName]
        if {[dict exists $position $other_name]} {
          lassign [dict get $position $other_name] other_x other_y
          set x [expr {$x + $share * $other_x}]
          set y [expr {$y + $share * $other_y}]
          set weight [expr {$weight + $share}]
        }
      }
      if {$weight > 0} {
        dict set position $name [list [expr {$x / $weight}] [expr {$y / $weight}]]
      }
    }
  }
  foreach inst $new_cells {
    if {![dict exists $position [$inst getName]]} {
      fail "[$inst getName] has no placed neighbour"
    }
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {round($x)}] [expr {round($y)}]
    $inst setPlacementStatus PLACED
  }
  legalize $new_cells
  global_connect

  # Take the wires off the nets whose pins changed
  set after [cell_states]
  set touched [touched_nets $before $after]
  set moved [moved_cells $before $after]
  destroy_wires $touched
  global_route -end_incremental
  write_list eco1_touched.txt $touched
  write_list eco1_moved.txt $moved
  puts "Placed [llength $new_cells] new cells; $moved start cells moved; [llength $touched] nets to route"
  save_checkpoint eco1_place
}

if {$restart in {edit route}} {
  # Route the changed nets on the tracks
  if {$restart eq "route"} {
    destroy_wires [read_list eco1_touched.txt]
  }
  route_touched eco1_route
  save_checkpoint eco1_route
}

# Time the patched layout on extracted wires
time_extracted [result_path eco1_routed.spef]
puts "Timing of the patched layout"
report_scene_slack
set setup $::worst_slack(setup)
set hold $::worst_slack(hold)
set violations [patch_limit_violations]
puts "Slew, load and fanout violations on the patch's pins: $violations"

# Repair only where the patched layout misses the margins of the routed design,
# or where the new cells break a slew, load or fanout limit
# The start's cells are held and locked, so that the repair sizes and buffers the
# new cells and the nets that they drive. Held by dont_touch alone, two of them
# were shifted by a site as the repair placed its buffers.
set repaired {}
if {$setup < $eco(setup_margin) || $hold < $eco(hold_margin) || $violations > 0} {
  set before [cell_states]
  global_route -start_incremental
  set held {}
  set locked {}
  foreach inst [$block getInsts] {
    if {[string match ${prefix}_* [$inst getName]]} {
      continue
    }
    if {![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend held $inst
    }
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set pad_nets [input_pad_nets $route(input_pad)]
  set_dont_touch $pad_nets
  if {$violations > 0} {
    repair_design
  }
  if {$setup < $eco(setup_margin)} {
    repair_timing -setup -setup_margin $eco(setup_margin) -skip_cell_moves
  }
  if {$hold < $eco(hold_margin)} {
    repair_timing -hold -hold_margin $eco(hold_margin) -skip_cell_moves
  }
  unset_dont_touch $pad_nets
  foreach inst $held {
    $inst setDoNotTouch 0
  }

  # Name the repair's cells and nets as the patch's
  set known_nets {}
  dict for {name state} $before {
    foreach {pin net} [lindex $state 3] {
      dict set known_nets $net 1
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] && ![string match ${prefix}_* $name]} {
      $inst rename ${prefix}_$name
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![dict exists $known_nets [$net getName]] && ![string match ${prefix}_* [$net getName]]} {
        $net rename ${prefix}_[$net getName]
      }
    }
  }
  set after [cell_states]
  dict for {name state} $after {
    if {![dict exists $before $name] || [dict get $before $name] ne $state} {
      lappend repaired [$block findInst $name]
    }
  }
  # Move only the patch's cells
  # A start cell whose net got a buffer counts as changed, but must stay in place.
  set moving {}
  foreach inst $repaired {
    if {[string match ${prefix}_* [$inst getName]]} {
      lappend moving $inst
    }
  }
  legalize $moving
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set after [cell_states]
  set retouched [touched_nets $before $after]
  write_list eco1_moved.txt [expr {[read_list eco1_moved.txt] + [moved_cells $before $after]}]
  destroy_wires $retouched
  global_route -end_incremental
  write_list eco1_retouched.txt $retouched
  puts "Repair changed or added [llength $repaired] cells; [llength $retouched] nets are routed again"
  route_touched eco1_repair
  save_checkpoint eco1_repair
  time_extracted [result_path eco1_repaired.spef]
  puts "Timing of the repaired layout"
  report_scene_slack
  if {$::worst_slack(setup) < $eco(setup_margin) || $::worst_slack(hold) < $eco(hold_margin)} {
    puts [format "Setup %.3f ns and hold %.3f ns still miss their margins" $::worst_slack(setup) $::worst_slack(hold)]
  }
  puts "Slew, load and fanout violations on the patch's pins after the repair: [patch_limit_violations]"
}

# Report what the stage did
set slack_after [touched_slack]
set slack_before [read_list eco1_slack_before.txt]
set added 0
foreach inst [$block getInsts] {
  if {[string match ${prefix}_* [$inst getName]]} {
    incr added
  }
}
set rerouted [read_list eco1_touched.txt]
if {$repaired ne ""} {
  set rerouted [lsort -unique [concat $rerouted [read_list eco1_retouched.txt]]]
}
set lines [list "ECO 1 from $start"]
lappend lines "cells added        $added, cone copies and repair buffers"
lappend lines "cells removed      [llength [read_list eco1_removed.txt]], dead gates and their diodes"
lappend lines "start cells moved  [read_list eco1_moved.txt]"
lappend lines "nets rerouted      [llength $rerouted]"
lappend lines "timing repair      [expr {$repaired eq "" ? "not needed" : "[llength $repaired] cells changed or added"}]"
foreach old $slack_before new $slack_after {
  lassign $old paths side worst_before
  lassign $new paths side worst_after
  set where [expr {$paths eq "into" ? "into the changed registers" : "through the cones' sources"}]
  lappend lines [format "worst %-5s slack %-28s %7s ns before, %7s ns after" $side $where $worst_before $worst_after]
}
set report [open [result_path eco1.rpt] w]
foreach line $lines {
  puts $line
  puts $report $line
}
report_scene_slack $report
close $report

save_checkpoint 12_eco
stage_end
