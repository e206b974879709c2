# Power grid

source [file join [file dirname [info script]] load.tcl]
stage_begin pdn
load_checkpoint 3_macros

set block [ord::get_db_block]

# Join every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Feed the ring from the core supply pads alone
# Every pad carries the core supply rails, and the ring would take a strap from each.
# Their rail pins leave the nets while the grid is built and join again after it, so
# the grid builder's warnings of open pad pins and cut-off rails are expected here.
suppress_message PDN 189
suppress_message PSM 9098
set feeding {sg13g2_IOPadVdd sg13g2_IOPadVss}
set feeds 0
foreach inst [$block getInsts] {
  if {![is_pad $inst]} {
    continue
  }
  if {[[$inst getMaster] getName] in $feeding} {
    incr feeds
    continue
  }
  foreach pin {vdd vss} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
  }
}

# Core ring and mesh on the two top metals, fed from the core supply pads
define_pdn_grid -name core -voltage_domains CORE
add_pdn_ring -grid core -layers {TopMetal2 TopMetal1} \
  -widths $pdn(ring_width) -spacings $pdn(ring_spacing) -core_offsets $pdn(ring_offset) \
  -connect_to_pads -connect_to_pad_layers {TopMetal1 TopMetal2}
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $pdn(mesh_width) -pitch $pdn(mesh_pitch) \
  -offset [expr {$pdn(mesh_pitch) / 2}] -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $pdn(mesh_width) -pitch $pdn(mesh_pitch) \
  -offset [expr {$pdn(mesh_pitch) / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Cross the memories' Metal4 supply pins with Metal5 straps
# The straps run the full width of each memory, so every pin column gets a via, and
# TopMetal1 of the mesh lands on them from above.
define_pdn_grid -macro -name memories -grid_over_boundary -voltage_domains CORE \
  -cells [list $macros(lane_master) $macros(store_master)]
add_pdn_stripe -grid memories -layer Metal5 -width $pdn(sram_strap_width) \
  -pitch $pdn(sram_strap_pitch) -offset [expr {$pdn(sram_strap_pitch) / 2}]
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
global_connect
unsuppress_message PDN 189
unsuppress_message PSM 9098

# Strap the north and south supply pads to the ring
# The grid builder reaches the ring from the west and east pads only. Along the north
# and south sides the pads' core rails run parallel to the ring, VSS nearer the core,
# so it finds no strap that crosses no rail of the other net. Both straps are drawn
# here on each VSS pad of those sides, as the grid builder does on the other two: VSS
# on TopMetal1 from its rail, under the VDD ring, onto the inner ring, and VDD on
# TopMetal2 from its TopMetal1 rail, over the VSS rail, into the outer ring. The VDD
# pad beside it feeds that rail. The VDD pad's own TopMetal2 is blocked to the router.
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set strap_width [dbu $pdn(pad_strap_width)]
set strap_gap [dbu $pdn(pad_strap_gap)]
set pad_straps 0

# Find the rail pins of one pad on one layer, in the die's coordinates
proc pad_rails {inst pin layer} {
  set transform [$inst getTransform]
  set rails {}
  foreach mpin [[[$inst getMaster] findMTerm $pin] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] eq "NULL" || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      set rect [odb::Rect]
      $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      $transform apply $rect
      lappend rails [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
    }
  }
  return $rails
}

# Find the rail nearest the core among a pad's rails
proc inner_rail {rails side} {
  if {$side eq "south"} {
    return [lindex [lsort -real -decreasing -index 3 $rails] 0]
  }
  return [lindex [lsort -real -increasing -index 1 $rails] 0]
}

# Find the ring segment of a net along the north or south side
proc ring_segment {net side core} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [$box getDX] < [$box getDY]} {
        continue
      }
      if {($side eq "south" && [$box yMax] <= [$core yMin]) || ($side eq "north" && [$box yMin] >= [$core yMax])} {
        lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$box getTechLayer] getName]]
      }
    }
  }
  if {[llength $found] != 1} {
    fail "[$net getName] has [llength $found] ring segments on the $side side"
  }
  return [lindex $found 0]
}

# Count shapes of other supply nets on a layer near a box
proc blocking_shapes {block net layer x1 y1 x2 y2 gap} {
  set count 0
  foreach other [$block getNets] {
    if {$other eq $net || [$other getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$other getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} {
          continue
        }
        if {[$box xMax] + $gap > $x1 && [$box xMin] - $gap < $x2 && [$box yMax] + $gap > $y1 && [$box yMin] - $gap < $y2} {
          incr count
        }
      }
    }
  }
  return $count
}

# Pick a via of the TopMetal1 to TopMetal2 cut that the grid builder made
set ring_via "NULL"
foreach via [$block getVias] {
  if {[$via hasParams] && [[[$via getViaParams] getCutLayer] getName] eq "TopVia2"} {
    set ring_via $via
    break
  }
}
if {$ring_via eq "NULL"} {
  fail "the grid has no TopMetal1 to TopMetal2 via to copy"
}

# Join TopMetal1 and TopMetal2 over a box with an array of that via
proc add_via_array {block swire template name x1 y1 x2 y2} {
  set params [$template getViaParams]
  set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
  set enclosure [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure], \
    [$params getYBottomEnclosure], [$params getYTopEnclosure])}]
  $params setNumCutCols [expr {($x2 - $x1 - 2 * $enclosure + [$params getXCutSpacing]) / $pitch}]
  $params setNumCutRows [expr {($y2 - $y1 - 2 * $enclosure + [$params getYCutSpacing]) / $pitch}]
  set via [odb::dbVia_create $block $name]
  $via setViaParams $params
  odb::dbSBox_create $swire $via [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}] STRIPE
}

# Draw one strap from a pad rail to a ring, slid across the pad clear of the other net
proc add_pad_strap {inst net layer rail ring side} {
  global block tech strap_width strap_gap
  set box [$inst getBBox]
  lassign $ring rx1 ry1 rx2 ry2
  if {$side eq "south"} {
    set y1 [lindex $rail 1]
    set y2 $ry2
  } else {
    set y1 $ry1
    set y2 [lindex $rail 3]
  }
  for {set x1 [expr {[$box xMin] + $strap_gap}]} {$x1 + $strap_width <= [$box xMax] - $strap_gap} {incr x1 [dbu 1]} {
    set x2 [expr {$x1 + $strap_width}]
    if {[blocking_shapes $block $net $layer $x1 $y1 $x2 $y2 $strap_gap] == 0} {
      set swire [odb::dbSWire_create $net ROUTED]
      odb::dbSBox_create $swire [$tech findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
      return [list $swire $x1 $x2]
    }
  }
  fail "no room for a $layer strap of [$net getName] from [$inst getName] to the ring"
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_IOPadVss"} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= [$core yMin]} {
    set side south
  } elseif {[$box yMin] >= [$core yMax]} {
    set side north
  } else {
    continue
  }
  set vdd [$block findNet VDD]
  set vss [$block findNet VSS]

  # VSS on TopMetal1, with a via array onto the inner ring
  set rail [inner_rail [pad_rails $inst vss TopMetal1] $side]
  set ring [ring_segment $vss $side $core]
  lassign [add_pad_strap $inst $vss TopMetal1 $rail $ring $side] swire x1 x2
  add_via_array $block $swire $ring_via "pad_strap_vss_[$inst getName]" $x1 [lindex $ring 1] $x2 [lindex $ring 3]
  puts [format "Strapped VSS of %s to the ring on TopMetal1 at x %.2f to %.2f um" [$inst getName] [microns $x1] [microns $x2]]

  # VDD on TopMetal2, with a via array onto the pad's rail
  set rail [inner_rail [pad_rails $inst vdd TopMetal1] $side]
  set ring [ring_segment $vdd $side $core]
  lassign [add_pad_strap $inst $vdd TopMetal2 $rail $ring $side] swire x1 x2
  add_via_array $block $swire $ring_via "pad_strap_vdd_[$inst getName]" $x1 [lindex $rail 1] $x2 [lindex $rail 3]
  puts [format "Strapped VDD of %s to the ring on TopMetal2 at x %.2f to %.2f um" [$inst getName] [microns $x1] [microns $x2]]
  incr pad_straps 2
}
puts "Fed the ring from $feeds core supply pads, with $pad_straps straps drawn here"

# Check that every supply pin reaches a net and each net reaches the pads
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      puts "  open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  fail "$open_pins supply pins are not connected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "the $net grid is broken: $message"
  }
}
puts "Every supply pin is connected and both grids are whole"

save_checkpoint 4_pdn
stage_end
