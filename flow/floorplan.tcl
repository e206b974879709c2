# Floorplan and pad ring

source [file join [file dirname [info script]] load.tcl]
stage_begin floorplan

# Read the netlist
foreach lef $kit(lefs) {
  read_lef $lef
}
read_libraries
read_verilog $flow(netlist)
link_design $flow(top)
read_constraints
check_endpoints

set block [ord::get_db_block]
set db [ord::get_db]

# Count the area the core must hold
# A flop is counted at the area of its scan twin, which replaces it before placement.
array set scan_twin $scan(pairs)
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[is_pad $inst]} {
    continue
  }
  set master [$inst getMaster]
  set name [$master getName]
  if {[info exists scan_twin($name)]} {
    set master [$db findMaster $scan_twin($name)]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[is_macro $inst]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Check that the core holds the netlist at the target utilization
foreach lib [$db getLibs] {
  set site [$lib findSite $kit(site)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
lassign $floorplan(core) core_x core_y core_right core_top
set die $floorplan(die)
set utilization [expr {($cell_area + $macro_area) / (($core_right - $core_x) * ($core_top - $core_y))}]
puts [format "Core %.2f x %.2f um holds the netlist at %.1f%% utilization" \
  [expr {$core_right - $core_x}] [expr {$core_top - $core_y}] [expr {100 * $utilization}]]
if {abs($utilization - $floorplan(utilization)) > $floorplan(utilization_tolerance)} {
  fail [format "utilization %.1f%% is off the target %.0f%% by more than %.0f points" \
    [expr {100 * $utilization}] [expr {100 * $floorplan(utilization)}] [expr {100 * $floorplan(utilization_tolerance)}]]
}

# Check that the die holds the pad ring
set ring_depth [expr {$floorplan(seal_ring_space) + $floorplan(bond_pad_depth) + $floorplan(pad_depth)}]
set most_pads 0
foreach side {west north east south} {
  set count [llength $floorplan(pads_$side)]
  if {$count > $most_pads} {
    set most_pads $count
  }
}
set pad_need [expr {$most_pads * ($floorplan(pad_width) + $floorplan(pad_min_gap)) + 2 * $ring_depth}]
set core_need [expr {max($core_right - $core_x, $core_top - $core_y) + 2 * ($ring_depth + $floorplan(ring_space))}]
if {$pad_need > $die || $core_need > $die} {
  fail [format "die of %d um: pad ring needs %.0f, core needs %.0f" $die $pad_need $core_need]
}
puts [format "Die %d um a side: pad ring needs %.0f, core needs %.0f" $die $pad_need $core_need]

initialize_floorplan \
  -die_area [list 0 0 $die $die] \
  -core_area [list $core_x $core_y $core_right $core_top] \
  -site $kit(site)

# Lay the routing tracks on the cell grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $site_width -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# Keep the process monitor corner free
# The monitor is probed at wafer test, so no cell, row or wire of any layer may enter it.
set core [$block getCoreArea]
lassign $floorplan(keepout) keep_x0 keep_y0 keep_x1 keep_y1
set keep_box [list \
  [expr {[$core xMin] + [dbu $keep_x0]}] [expr {[$core yMin] + [dbu $keep_y0]}] \
  [expr {[$core xMin] + [dbu $keep_x1]}] [expr {[$core yMin] + [dbu $keep_y1]}]]
odb::dbBlockage_create $block {*}$keep_box
foreach layer [[$db getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer {*}$keep_box
  }
}

# Trim the rows that reach into the keep-out
lassign $keep_box kx0 ky0 kx1 ky1
set site_dbu [$site getWidth]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $ky1 || [$box yMax] <= $ky0 || [$box xMin] >= $kx1} {
    continue
  }
  set name [$row getName]
  set orient [$row getOrient]
  set y [$box yMin]
  set x [expr {[$core xMin] + int(ceil(double($kx1 - [$core xMin]) / $site_dbu)) * $site_dbu}]
  set sites [expr {([$box xMax] - $x) / $site_dbu}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site $x $y $orient HORIZONTAL $sites $site_dbu
}

# Join the pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# Make the pad rows
# The platform's pad views define no corner site, so one is made here.
set ring_offset [expr {$floorplan(seal_ring_space) + $floorplan(bond_pad_depth)}]
make_fake_io_site -name pad_corner -width $floorplan(pad_depth) -height $floorplan(pad_depth)
make_io_sites \
  -horizontal_site sg13g2_ioSite \
  -vertical_site sg13g2_ioSite \
  -corner_site pad_corner \
  -offset $ring_offset

# Place the pads evenly along each side in their order
set side_start [expr {$ring_offset + $floorplan(pad_depth)}]
set side_length [expr {$die - 2 * $side_start}]
set pad_width $floorplan(pad_width)
foreach {side row} {west IO_WEST north IO_NORTH east IO_EAST south IO_SOUTH} {
  set pads $floorplan(pads_$side)
  set pitch [expr {double($side_length) / [llength $pads]}]
  if {$pitch < $pad_width + $floorplan(pad_min_gap)} {
    fail "the $side side has no room for [llength $pads] pads"
  }
  set index 0
  foreach pad $pads {
    set offset [expr {$index * $pitch + ($pitch - $pad_width) / 2.0}]
    if {$side in {west east south}} {
      set location [expr {round($side_start + $side_length - $offset - $pad_width)}]
    } else {
      set location [expr {round($side_start + $offset)}]
    }
    set inst [$block findInst u_pad_$pad]
    if {$inst eq "NULL"} {
      fail "pad u_pad_$pad is not in the netlist"
    }
    place_pad -row $row -location $location u_pad_$pad
    incr index
  }
  puts [format "Placed %d pads on the %s side at a pitch of %.1f um" [llength $pads] $side $pitch]
}

# Check that every pad has a place
foreach inst [$block getInsts] {
  if {[is_pad $inst] && ![$inst isPlaced]} {
    fail "pad [$inst getName] is in no side's list"
  }
}

# Close the ring
place_corners $floorplan(corner)
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$floorplan(io_fillers)
}
global_connect
connect_by_abutment

# Put a bond pad outside each pad
set bonded {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] in {PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER}} {
    lappend bonded [$inst getName]
  }
}
place_bondpad -bond $floorplan(bond_pad) -offset [list 5 [expr {-$floorplan(bond_pad_depth)}]] $bonded
remove_io_rows

# Keep signal ports below the supply layers
# The bond pad is a stack of every metal, and its terminal lands on the top one. Signal
# terminals move to the highest signal layer, as no signal may be drawn above it.
set signal_top [[$db getTech] findLayer $floorplan(max_layer)]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set box [lindex [$bpin getBoxes] 0]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBPin_destroy $bpin
    set pin [odb::dbBPin_create $bterm]
    odb::dbBox_create $pin $signal_top {*}$rect
    $pin setPlacementStatus FIRM
  }
}

puts [format "Core %.2f x %.2f um at (%.2f, %.2f)" [expr {$core_right - $core_x}] [expr {$core_top - $core_y}] $core_x $core_y]
save_checkpoint 1_floorplan
stage_end
