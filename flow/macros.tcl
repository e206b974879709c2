# Macro placement

source [file join [file dirname [info script]] load.tcl]
stage_begin macros
load_checkpoint 2_scan_swap

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]
set core_width [expr {[microns [$core xMax]] - $core_x}]
set core_height [expr {[microns [$core yMax]] - $core_y}]
set halo $macros(halo)
set edge $macros(edge_space)
set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]

# Find the macros by master and hierarchy
set context {}
set banks {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $macros(lane_master)} {
    if {![regexp {lane\D*(\d+)} $name -> lane] || ![regexp {u_ctx_(phase|integ)} $name -> role]} {
      fail "context macro $name names no lane and role"
    }
    dict set context $lane $role $inst
  } elseif {$master eq $macros(store_master)} {
    lappend banks $inst
  } elseif {[is_macro $inst]} {
    fail "macro $name of $master has no place in the plan"
  }
}
set banks [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
if {[dict size $context] != 4 || [llength $banks] != 2} {
  fail "expected four lanes of context macros and two store banks"
}
foreach lane {0 1 2 3} {
  foreach role {phase integ} {
    if {![dict exists $context $lane $role]} {
      fail "lane $lane has no $role context macro"
    }
  }
}

# Share the height left over between the channels
# Going up, the core holds a lane row, the lower store bank, the store channel, the
# upper bank and the top lane row, and each lane row is two context macros around
# the lane channel.
set lane_inst [dict get $context 0 phase]
set lane_width [microns [[$lane_inst getMaster] getWidth]]
set lane_height [microns [[$lane_inst getMaster] getHeight]]
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set gap [expr {2 * $halo}]
set spare [expr {$core_height - 2 * $edge - 4 * $lane_height - 2 * $bank_height - 2 * $gap}]
set channel [expr {$spare / 3.0}]
puts [format "Lane and store channels %.1f um" $channel]
if {$channel < 2 * $halo + $macros(min_band)} {
  fail [format "the core is %.0f um high, too low for channels of %.0f um" $core_height [expr {2 * $halo + $macros(min_band)}]]
}

# Place one macro with its pins toward the channel
# The pins lie on the bottom edge, so R0 faces a channel below and MX one above.
proc place_one {inst x y facing} {
  set orient [expr {$facing eq "down" ? "R0" : "MX"}]
  set x [snap $x $::site_width]
  set y [expr {$::core_y + [snap [expr {$y - $::core_y}] $::row_height]}]
  $inst setOrient $orient
  $inst setLocation [dbu $x] [dbu $y]
  # FIRM is the database's name for FIXED
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst [dbu $::halo] [dbu $::halo] [dbu $::halo] [dbu $::halo]
  puts [format "  %-50s %-2s at (%.2f, %.2f)" [$inst getName] $orient $x $y]
}

# Place each lane's pair in the quadrant of its pads
# Lane 3 moves east of the keep-out in the south-west corner.
set west_x [expr {$core_x + $edge}]
set east_x [expr {$core_x + $core_width - $edge - $lane_width}]
set keepout_east [expr {$core_x + [lindex $floorplan(keepout) 2] + $halo}]
set south_y [expr {$core_y + $edge}]
set north_y [expr {$core_y + $core_height - $edge - 2 * $lane_height - $channel}]
set lane_places [dict create \
  0 [list $west_x $north_y] \
  1 [list $east_x $north_y] \
  2 [list $east_x $south_y] \
  3 [list [expr {max($west_x, $keepout_east)}] $south_y]]
puts "Lanes"
dict for {lane spot} $lane_places {
  lassign $spot x y
  place_one [dict get $context $lane integ] $x $y up
  place_one [dict get $context $lane phase] $x [expr {$y + $lane_height + $channel}] down
}

# Face the store banks across the central channel
set bank_x [expr {$core_x + ($core_width - $bank_width) / 2.0}]
set bank_y [expr {$south_y + 2 * $lane_height + $channel + $gap}]
puts "Store"
place_one [lindex $banks 0] $bank_x $bank_y up
place_one [lindex $banks 1] $bank_x [expr {$bank_y + $bank_height + $channel}] down

# Check the macros
proc box_of {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

set macro_insts {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macro_insts $inst
  }
}
set grid [[[ord::get_db] getTech] getManufacturingGrid]
lassign $floorplan(keepout) keep_x0 keep_y0 keep_x1 keep_y1
set keep [list \
  [expr {[$core xMin] + [dbu $keep_x0]}] [expr {[$core yMin] + [dbu $keep_y0]}] \
  [expr {[$core xMin] + [dbu $keep_x1]}] [expr {[$core yMin] + [dbu $keep_y1]}]]
set halo_dbu [dbu $halo]
foreach inst $macro_insts {
  set box [box_of [$inst getBBox]]
  lassign $box x0 y0 x1 y1
  set name [$inst getName]
  if {$x0 < [$core xMin] || $y0 < [$core yMin] || $x1 > [$core xMax] || $y1 > [$core yMax]} {
    fail "macro $name leaves the core"
  }
  if {$x0 % $grid != 0 || $y0 % $grid != 0} {
    fail "macro $name is off the manufacturing grid"
  }
  set reach [list [expr {$x0 - $halo_dbu}] [expr {$y0 - $halo_dbu}] [expr {$x1 + $halo_dbu}] [expr {$y1 + $halo_dbu}]]
  if {[overlaps $reach $keep]} {
    fail "macro $name or its halo enters the keep-out"
  }
  foreach other $macro_insts {
    if {$other ne $inst && [overlaps $reach [box_of [$other getBBox]]]} {
      fail "macro $name is closer than its halo to [$other getName]"
    }
  }
  if {[$inst getPlacementStatus] ne "FIRM"} {
    fail "macro $name is not fixed"
  }
}

# Check that each macro's pins face its partner
proc pin_side {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set sum [expr {$sum + [[$iterm getBBox] yCenter]}]
      incr count
    }
  }
  return [expr {$sum / $count > [[$inst getBBox] yCenter] ? "up" : "down"}]
}

set pairs {}
dict for {lane roles} $context {
  lappend pairs [dict get $roles integ] [dict get $roles phase]
}
lappend pairs {*}$banks
foreach {lower upper} $pairs {
  if {[pin_side $lower] ne "up" || [pin_side $upper] ne "down"} {
    fail "[$lower getName] and [$upper getName] do not face each other"
  }
}
puts "Placed [llength $macro_insts] macros"

# Cut the rows under the macros and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

save_checkpoint 3_macros
stage_end
