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
puts "Fed the ring from $feeds core supply pads"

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
