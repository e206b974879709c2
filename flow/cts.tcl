# Clock trees

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clocks.tcl]
stage_begin cts
load_checkpoint 7_spares

set_dont_use $kit(dont_use)
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer)
set block [ord::get_db_block]
set core [$block getCoreArea]

# Place the clock stagger beside the clock pad
# The pad's side of the core gets the gate, the three delay lines and the group
# multiplexers in rows of their own order, so the lines stay short and every group
# leaves from one place.
set pad_box [[$block findInst $cts(clock_pad)] getBBox]
set pad_y [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]
set stagger {}
foreach inst [$block getInsts] {
  if {[regexp $cts(stagger) [$inst getName]]} {
    lappend stagger $inst
  }
}
set stagger [lsort -dictionary -index 0 [lmap inst $stagger {list [$inst getName] $inst}]]
set stagger [lmap pair $stagger {lindex $pair 1}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set width [dbu $cts(stagger_width)]
if {[$pad_box xMax] <= [$core xMin]} {
  set x0 [$core xMin]
  set direction 1
} else {
  set x0 [$core xMax]
  set direction -1
}
set x 0
set y [expr {$pad_y + 3 * $row_height}]
foreach inst $stagger {
  set cell_width [[$inst getMaster] getWidth]
  if {$x + $cell_width > $width} {
    set x 0
    set y [expr {$y - $row_height}]
  }
  set left [expr {$direction > 0 ? $x0 + $x : $x0 - $x - $cell_width}]
  $inst setLocation $left $y
  $inst setPlacementStatus PLACED
  incr x $cell_width
}
detailed_placement
foreach inst $stagger {
  $inst setPlacementStatus FIRM
}
puts "Placed [llength $stagger] stagger cells beside $cts(clock_pad)"

# Take the memories' clock pins off the group nets
# They hang on the register trees once these are built, so that each memory is
# clocked with the registers at its pins.
set macro_pins {}
dict for {group mux} [group_muxes] {
  set net [[output_iterm $mux] getNet]
  foreach iterm [$net getITerms] {
    if {[is_macro [$iterm getInst]]} {
      lappend macro_pins [list $group $iterm]
      $iterm disconnect
    }
  }
}
puts "Took [llength $macro_pins] memory clock pins off the group nets"

# Place each clock gate at the centre of its registers
set gates {}
set reach {0 none}
dict for {group mux} [group_muxes] {
  foreach gate [clock_gates [[output_iterm $mux] getNet]] {
    set centres {}
    foreach iterm [clock_sinks [[output_iterm $gate] getNet]] {
      set box [[$iterm getInst] getBBox]
      lappend centres [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    if {[llength $centres] == 0} {
      fail "clock gate [$gate getName] clocks no register"
    }
    set x [expr {round([mean [lmap centre $centres {lindex $centre 0}]])}]
    set y [expr {round([mean [lmap centre $centres {lindex $centre 1}]])}]
    foreach centre $centres {
      set distance [microns [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]]
      if {$distance > [lindex $reach 0]} {
        set reach [list $distance [$gate getName]]
      }
    }
    set master [$gate getMaster]
    $gate setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $gate setPlacementStatus PLACED
    dict set gates [$gate getName] $group
  }
}
detailed_placement
foreach name [dict keys $gates] {
  [$block findInst $name] setPlacementStatus FIRM
}
puts [format "Placed %d clock gates at the centres of their registers, the farthest register %.0f um from %s" \
  [dict size $gates] {*}$reach]

# Run a trunk from each group multiplexer to the core centre
# Each trunk goes along the pad's side to the centre row, then along the store
# channel, with a buffer beside the multiplexer and then one every trunk step. The
# four trunks share their places, so they delay their groups alike.
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
set taps {}
set trunks {}
dict for {group mux} [group_muxes] {
  set box [$mux getBBox]
  set start_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set start_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set leg1 [expr {abs($centre_y - $start_y)}]
  set leg2 [expr {abs($centre_x - $start_x)}]
  set length [expr {$leg1 + $leg2}]
  set stages [expr {int(ceil(double($length) / [dbu $cts(trunk_step)]))}]
  set net [[output_iterm $mux] getNet]
  for {set k 1} {$k <= $stages} {incr k} {
    set along [expr {double($length) * ($k - 1) / $stages}]
    if {$along <= $leg1} {
      set bx $start_x
      set by [expr {$start_y + ($centre_y > $start_y ? 1 : -1) * $along}]
    } else {
      set bx [expr {$start_x + ($centre_x > $start_x ? 1 : -1) * ($along - $leg1)}]
      set by $centre_y
    }
    set buffer [insert_buffer -buffer_cell $cts(trunk_buffer) -net [$net getName] \
      -location [list [microns $bx] [microns $by]] \
      -buffer_name clk_trunk_${group}_$k -net_name clk_trunk_${group}_$k]
    set net [[output_iterm [$block findInst [get_full_name $buffer]]] getNet]
    dict lappend trunks $group [get_full_name $buffer]
  }
  dict set taps $group $net
  puts [format "Group %d trunk: %d buffers over %.0f um to tap net %s" \
    $group $stages [microns $length] [$net getName]]
}
detailed_placement
foreach inst [$block getInsts] {
  if {[string match clk_trunk_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}

# Give each clock behind a cell a buffer
# A clock of ten registers or fewer may be left without a tree.
proc buffer_bare_clocks {names} {
  set block [ord::get_db_block]
  foreach name $names {
    set net [[output_iterm [$block findInst $name]] getNet]
    set direct 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && ![is_buffer [$iterm getInst]]} {
        incr direct
      }
    }
    if {$direct > 0} {
      insert_buffer -buffer_cell $::cts(root_buffer) -net [$net getName] \
        -buffer_name clk_branch_root -net_name clk_branch_root
      puts "Buffered the clock behind $name"
    }
  }
}

# Build the gated trees
# With a list of nets, a net behind a clock gate gets a tree only if it is listed.
# The gated trees go first, so that the group trees are built with the delay behind
# each gate in view and hang the gates higher by that much.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set cts_options [list \
  -buf_list $cts(tree_buffers) \
  -root_buf $cts(root_buffer) \
  -sink_clustering_size $cts(cluster_size) \
  -sink_clustering_max_diameter $cts(cluster_diameter) \
  -max_skew $cts(max_skew) \
  -apply_ndr none]
if {[dict size $gates] > 0} {
  clock_tree_synthesis {*}$cts_options \
    -clk_nets [lmap name [dict keys $gates] {[[output_iterm [$block findInst $name]] getNet] getName}]
  buffer_bare_clocks [dict keys $gates]
  estimate_parasitics -placement
}

# Build the group trees from the taps and the bus clock trees
set clock_nets [dict values $taps]
foreach name $cts(bus_muxes) {
  lappend clock_nets [[output_iterm [$block findInst $name]] getNet]
}
clock_tree_synthesis {*}$cts_options -clk_nets [lmap net $clock_nets {$net getName}]
buffer_bare_clocks $cts(bus_muxes)

# Hang the memory clock pins on the register trees
# Each memory takes a buffer of the last level beside the leaf buffer nearest its
# pins, from that buffer's own input, so it sees the latency of the registers.
proc leaf_drivers {net} {
  set leaves {}
  set feeds_register 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      lappend leaves {*}[leaf_drivers [[output_iterm $inst] getNet]]
    } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![is_clock_gate $inst]} {
      set feeds_register 1
    }
  }
  if {$feeds_register} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [is_buffer [$driver getInst]]} {
      lappend leaves [$driver getInst]
    }
  }
  return $leaves
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

set memories {}
foreach entry $macro_pins {
  lassign $entry group iterm
  dict lappend memories [list $group [[$iterm getInst] getName]] $iterm
}
dict for {key iterms} $memories {
  lassign $key group name
  set box [[lindex $iterms 0] getBBox]
  set px [expr {([$box xMin] + [$box xMax]) / 2}]
  set py [expr {([$box yMin] + [$box yMax]) / 2}]
  set candidates {}
  foreach leaf [leaf_drivers [dict get $taps $group]] {
    set lbox [$leaf getBBox]
    set distance [expr {abs([$lbox xMin] - $px) + abs([$lbox yMin] - $py)}]
    lappend candidates [list $distance $leaf]
  }
  set chosen NULL
  foreach candidate [lsort -integer -index 0 $candidates] {
    set leaf [lindex $candidate 1]
    set parent [[$leaf findITerm A] getNet]
    if {[load_count $parent] < $cts(cluster_size)} {
      set chosen $leaf
      break
    }
  }
  if {$chosen eq "NULL"} {
    fail "no leaf of group $group has room for memory $name"
  }
  foreach iterm $iterms {
    $iterm connect $parent
  }
  insert_buffer -buffer_cell [[$chosen getMaster] getName] \
    -load_pins [lmap iterm $iterms {iterm_name $iterm}] \
    -location [list [microns $px] [microns $py]] \
    -buffer_name clk_macro -net_name clk_macro
  puts "Memory $name: clocked beside leaf [$chosen getName] of group $group"
}
detailed_placement

# Tap the bus clocks' test inputs and the gates' clock inputs up their groups
# In test mode each bus clock multiplexer passes a group clock to the bus registers
# through the bus tree, which is built for the bus clock alone. Its test input starts
# on a leaf of the group tree, so those registers would be clocked a whole bus tree
# after the group. The input moves up its group's path, to the net whose arrival
# plus the delay behind it comes nearest the mean of the group's ungated registers.
# Each gate's clock input goes through the same search, and moves only where that
# brings its registers nearer the mean by more than the balance.
proc group_path {net} {
  set path [list $net]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {[regexp $::scan(group_driver) [$inst getName] -> group]} {
      return [list $group [lreverse $path]]
    }
    if {![is_buffer $inst]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
    lappend path $net
  }
}

proc net_arrival {net} {
  return [clock_arrival [$net getFirstOutput]]
}

# Move a clock input to the net of its group's path that suits the delay behind it
# A net already at the kit's fanout limit takes no further input.
proc tap_group_path {iterm delay targets} {
  set trace [group_path [$iterm getNet]]
  if {[llength $trace] == 0} {
    return {}
  }
  lassign $trace group path
  set target [expr {[dict get $targets $group] - $delay}]
  set current [expr {abs([net_arrival [$iterm getNet]] - $target)}]
  set best {}
  foreach net $path {
    set time [net_arrival $net]
    if {$time eq ""} {
      continue
    }
    if {$net ne [$iterm getNet] && [load_count $net] >= $::cts(cluster_size)} {
      continue
    }
    set error [expr {abs($time - $target)}]
    if {$best eq "" || $error < [lindex $best 0]} {
      set best [list $error $net $time]
    }
  }
  if {$best eq ""} {
    fail "no timed net with room on the path of group $group to [iterm_name $iterm]"
  }
  lassign $best error net time
  set old [[$iterm getNet] getName]
  if {$current - $error < $::cts(balance)} {
    return [list $group $old $old [net_arrival [$iterm getNet]] $target]
  }
  $iterm disconnect
  $iterm connect $net
  return [list $group $old [$net getName] $time $target]
}

# Mean arrival of the registers behind an instance's output
proc branch_mean {inst} {
  set times {}
  foreach sink [clock_sinks [[output_iterm $inst] getNet]] {
    set time [clock_arrival $sink]
    if {$time ne ""} {
      lappend times $time
    }
  }
  if {[llength $times] == 0} {
    fail "no timed register behind [$inst getName]"
  }
  return [mean $times]
}

estimate_parasitics -placement
set targets {}
dict for {group kinds} [group_arrivals] {
  set all [dict get $kinds registers]
  set gated [dict get $kinds gated]
  if {[llength $gated] == [llength $all]} {
    fail "group $group has no register outside its clock gates"
  }
  set free [expr {[tcl::mathop::+ {*}$all] - [tcl::mathop::+ 0.0 {*}$gated]}]
  dict set targets $group [expr {$free / ([llength $all] - [llength $gated])}]
}
foreach name $cts(bus_muxes) {
  set mux [$block findInst $name]
  set delay [expr {[branch_mean $mux] - [clock_arrival [output_iterm $mux]]}]
  set found 0
  foreach iterm [$mux getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set moved [tap_group_path $iterm $delay $targets]
    if {[llength $moved] == 0} {
      continue
    }
    lassign $moved group old new time target
    puts [format "Bus clock %s: test input from %s to %s of group %d, %.3f ns plus %.3f ns of bus tree against the group's %.3f" \
      $name $old $new $group $time $delay [dict get $targets $group]]
    incr found
  }
  if {$found != 1} {
    fail "$name has $found inputs from a group clock, not 1"
  }
}
dict for {name group} $gates {
  set gate [$block findInst $name]
  set clock_pin [$gate findITerm CLK]
  set delay [expr {[branch_mean $gate] - [clock_arrival $clock_pin]}]
  set moved [tap_group_path $clock_pin $delay $targets]
  if {[llength $moved] == 0} {
    fail "clock gate $name is not on a path of its group"
  }
  lassign $moved group old new time target
  set action [expr {$old eq $new ? "kept on $old" : "moved from $old to $new"}]
  puts [format "Clock gate %s: clock %s of group %d, %.3f ns plus %.3f ns behind the gate against the group's %.3f" \
    $name $action $group $time $delay [dict get $targets $group]]
}
estimate_parasitics -placement
report_group_arrival "slow, gates tapped: "

# Balance the groups on their trunks
# The group trees differ in depth and reach. An early group gets its trunk buffers a
# size smaller, one step at a time from its tap backwards, while it is more than the
# balance before the latest group. A step that would make it later than the latest
# group is undone and the next buffer tried, so the latest tree sets the insertion
# delay alone.
estimate_parasitics -placement
set means [group_means]
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {group mean} $means {
  set candidates [lreverse [dict get $trunks $group]]
  set steps 0
  while {$latest - $mean > $cts(balance) && [llength $candidates] > 0} {
    set name [lindex $candidates 0]
    set master [[[$block findInst $name] getMaster] getName]
    set size [lsearch -exact $cts(trunk_sizes) $master]
    if {$size < 0 || $size == [llength $cts(trunk_sizes)] - 1} {
      set candidates [lrange $candidates 1 end]
      continue
    }
    replace_cell $name [lindex $cts(trunk_sizes) [expr {$size + 1}]]
    estimate_parasitics -placement
    set trial [dict get [group_means] $group]
    if {$trial > $latest} {
      replace_cell $name $master
      set candidates [lrange $candidates 1 end]
    } else {
      set mean $trial
      incr steps
    }
  }
  puts [format "Group %d: %d trunk steps smaller, mean %.3f ns against the latest %.3f" \
    $group $steps $mean $latest]
}
detailed_placement
check_placement -verbose

# Report the trees
estimate_parasitics -placement
report_clock_latency
report_group_arrival "slow, placement wires: "
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

save_checkpoint 8_cts
stage_end
