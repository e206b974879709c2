# Scan chain stitching

source [file join [file dirname [info script]] load.tcl]
stage_begin scan_stitch
load_checkpoint 5_place

set block [ord::get_db_block]
set db [ord::get_db]

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Find the clock group that reaches a net
# The search walks back through buffers, gates and multiplexers to one of the
# stagger's group multiplexers, and stops at registers and ports.
proc group_of_net {net} {
  if {[info exists ::net_group($net)]} {
    return $::net_group($net)
  }
  set ::net_group($net) {}
  set groups {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set driver [$iterm getInst]
    if {[regexp $::scan(group_driver) [$driver getName] -> group]} {
      lappend groups $group
      continue
    }
    if {[[$driver getMaster] findMTerm CLK] ne "NULL" && [[$driver getMaster] findMTerm GATE] eq "NULL"} {
      continue
    }
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"
          && [[$input getMTerm] getName] ni {S GATE SCE}} {
        lappend groups {*}[group_of_net [$input getNet]]
      }
    }
  }
  set ::net_group($net) [lsort -unique $groups]
  return $::net_group($net)
}

# Collect the scan flops with their groups and places
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set groups [group_of_net $clock]
  if {[llength $groups] != 1} {
    fail "scan flop [$inst getName] is reached by clock groups {$groups}"
  }
  set group($inst) [lindex $groups 0]
  lappend flops $inst
}
foreach g {0 1 2 3} {
  set count($g) 0
}
foreach inst $flops {
  incr count($group($inst))
}
puts "Scan flops by clock group: 0 $count(0), 1 $count(1), 2 $count(2), 3 $count(3)"

# Keep each synchroniser's first stage just ahead of its second
# Its output then reaches only the second stage, through both D and SCD, so no chain
# ends on it and nothing else samples it.
array set follower {}
array set is_follower {}
foreach inst $flops {
  if {![regexp $scan(sync_first_stage) [$inst getName]]} {
    continue
  }
  set next {}
  foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"} {
      lappend next [$iterm getInst]
    }
  }
  if {[llength $next] != 1 || $group([lindex $next 0]) != $group($inst)} {
    fail "synchroniser stage [$inst getName] does not feed one second stage"
  }
  set follower($inst) [lindex $next 0]
  set is_follower([lindex $next 0]) 1
}
puts "Synchroniser pairs kept together: [array size follower]"

# Order each group along a Hilbert curve over the core
proc hilbert {x y order} {
  set size [expr {1 << $order}]
  set d 0
  for {set s [expr {$size >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    set d [expr {$d + $s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $d
}

proc curve_place {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set span [expr {max([$core dx], [$core dy])}]
  set cell_x [expr {int(1023.0 * ($x - [$core xMin]) / $span)}]
  set cell_y [expr {int(1023.0 * ($y - [$core yMin]) / $span)}]
  return [hilbert $cell_x $cell_y 10]
}

# Keep the flops behind each clock gate together
# A hop between two gated branches carries the variation of both branches below
# their split, high in the group tree, and takes hold buffers in shift. Each gate's
# flops therefore take the curve place of their centre, and follow the curve among
# themselves.
array set gate_of {}
set branch_members {}
foreach inst $flops {
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] findMTerm GCLK] ne "NULL"} {
    set gate_of($inst) [$driver getInst]
    dict lappend branch_members $gate_of($inst) [center_of $inst]
  }
}
set branch_place {}
dict for {gate centres} $branch_members {
  set sum_x 0
  set sum_y 0
  foreach centre $centres {
    incr sum_x [lindex $centre 0]
    incr sum_y [lindex $centre 1]
  }
  dict set branch_place $gate [curve_place [expr {$sum_x / [llength $centres]}] [expr {$sum_y / [llength $centres]}]]
}
puts "Clock gates whose flops stay together: [dict size $branch_place]"

set units {}
foreach inst $flops {
  if {[info exists is_follower($inst)]} {
    continue
  }
  set own_place [curve_place {*}[center_of $inst]]
  set branch $own_place
  if {[info exists gate_of($inst)]} {
    set branch [dict get $branch_place $gate_of($inst)]
  }
  set unit [list $inst]
  if {[info exists follower($inst)]} {
    lappend unit $follower($inst)
  }
  lappend units [list $group($inst) $branch $own_place $unit]
}

# Cut the sequence into balanced chains
# Groups run from the latest clock to the earliest, so a chain may pass from a later
# group into an earlier one, whose capture edge comes first, and never the other way.
set units [lsort -integer -index 2 $units]
set units [lsort -integer -index 1 $units]
set units [lsort -integer -decreasing -index 0 $units]
set total [llength $flops]
set chains {}
set chain {}
set taken 0
set cut 1
foreach unit $units {
  lappend chain {*}[lindex $unit 3]
  incr taken [llength [lindex $unit 3]]
  if {$taken >= round(double($total) * $cut / $scan(chains)) && $cut < $scan(chains)} {
    lappend chains $chain
    set chain {}
    incr cut
  }
}
lappend chains $chain

# Number the chains from the earliest group, two a group where the sizes allow
set chains [lreverse $chains]

# Find the ends of each chain
proc scan_in_net {k} {
  set pad [[ord::get_db_block] findInst [format $::scan(in_pad) $k]]
  if {$pad eq "NULL"} {
    fail "no scan-in pad [format $::scan(in_pad) $k]"
  }
  return [[$pad findITerm p2c] getNet]
}

proc scan_out_pin {k} {
  lassign $::scan(out_pin) inst_format pin
  set inst [[ord::get_db_block] findInst [format $inst_format $k]]
  if {$inst eq "NULL"} {
    fail "no scan-out cell [format $inst_format $k]"
  }
  return [$inst findITerm $pin]
}

proc output_net {inst} {
  set q [$inst findITerm Q]
  set net [$q getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan_q]
    $q connect $net
  }
  return $net
}

# Remove a tie cell that drives nothing any more
proc drop_idle_tie {net} {
  if {$net eq "NULL"} {
    return
  }
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength $ties] > 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# Stitch the chains
set listing [open [result_path scan_chains.txt] w]
puts $listing "# chain\tscan_in\tscan_out\tlength"
puts $listing "# flop\tchain\tposition\tgroup\tname"
set k 0
foreach chain $chains {
  set in_net [scan_in_net $k]
  set out_pin [scan_out_pin $k]
  set previous $in_net
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set previous [output_net $inst]
  }
  set old_net [$out_pin getNet]
  $out_pin disconnect
  $out_pin connect $previous
  drop_idle_tie $old_net

  set groups [lsort -unique -integer [lmap inst $chain {set group($inst)}]]
  puts [format "Chain %d: %d flops, groups %s" $k [llength $chain] [join [lreverse $groups] ,]]
  puts $listing [format "chain\t%d\t%s\t%s\t%d" $k \
    [format $scan(in_pad) $k]/p2c [format [join $scan(out_pin) /] $k] [llength $chain]]
  set position 0
  foreach inst $chain {
    puts $listing [format "flop\t%d\t%d\t%d\t%s" $k $position $group($inst) [$inst getName]]
    incr position
  }
  incr k
}
close $listing

# Check the balance
set lengths [lmap chain $chains {llength $chain}]
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
if {$longest > $shortest * (1.0 + $scan(balance))} {
  fail "chains of $shortest to $longest flops are not balanced within [expr {100 * $scan(balance)}]%"
}
puts "Chains of $shortest to $longest flops"

# Build the scan enable tree
# Clusters of flops, then of buffers, are split at the median of their longer side
# until each fits one buffer, and each buffer sits at the centre of what it drives.
set enable_net [[[$block findInst u_pad_$scan(enable_port)] findITerm p2c] getNet]
set sinks {}
foreach inst $flops {
  set sce [$inst findITerm SCE]
  $sce disconnect
  lappend sinks [list $sce {*}[center_of $inst]]
}

proc split_sinks {sinks limit} {
  if {[llength $sinks] <= $limit} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set high [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis [expr {$wide >= $high ? 1 : 2}]
  set sorted [lsort -integer -index $axis $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_sinks [lrange $sorted $half end] $limit]]
}

set buffer_master [$db findMaster $scan(enable_buffer)]
set level 0
set buffers 0
while {[llength $sinks] > $scan(enable_fanout)} {
  set next {}
  set index 0
  foreach cluster [split_sinks $sinks $scan(enable_fanout)] {
    set name scan_enable_${level}_$index
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block $name]
    [$buffer findITerm X] connect $net
    set sum_x 0
    set sum_y 0
    foreach sink $cluster {
      lassign $sink iterm x y
      $iterm connect $net
      incr sum_x $x
      incr sum_y $y
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list [$buffer findITerm A] $x $y]
    incr index
    incr buffers
  }
  set sinks $next
  incr level
}
foreach sink $sinks {
  [lindex $sink 0] connect $enable_net
}
puts "Scan enable tree: $buffers buffers in $level levels"
global_connect

save_checkpoint 6_scan_stitch
stage_end
