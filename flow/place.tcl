# Global placement

source [file join [file dirname [info script]] load.tcl]
stage_begin place
load_checkpoint 4_pdn

set_dont_use $kit(dont_use)
set_routing_layers -signal $floorplan(min_layer)-$floorplan(max_layer)
foreach {layer adjustment} $place(layer_adjustment) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Give each tied pin a tie cell of its own
repair_tie_fanout -separation 2 [get_lib_pins sg13g2_tiehi/L_HI]
repair_tie_fanout -separation 2 [get_lib_pins sg13g2_tielo/L_LO]

# Take out the buffers that synthesis chose without places
# Repair puts back what the placed wires need. The delay lines of the clock stagger
# are buffers too, and must stay.
set_dont_touch [get_cells -filter "ref_name =~ sg13g2_dlygate*"]
remove_buffers

# Keep the mouths of the corridors between macros free
# Without this the corridor between the upper store bank and the north-west lane
# overflowed in global routing. Each corridor end gets a soft blockage that reaches
# one halo into the macros on either side, which the placer keeps free and the
# legalizer may still use.
set block [ord::get_db_block]
set halo [dbu $macros(halo)]
set mouth [dbu $place(mouth_width)]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set mouths 0
foreach lower $macro_boxes {
  foreach upper $macro_boxes {
    lassign $lower lower_x0 lower_y0 lower_x1 lower_y1
    lassign $upper upper_x0 upper_y0 upper_x1 upper_y1
    set gap [expr {$upper_y0 - $lower_y1}]
    set x0 [expr {max($lower_x0, $upper_x0)}]
    set x1 [expr {min($lower_x1, $upper_x1)}]
    if {$gap <= 0 || $gap > 4 * $halo || $x1 <= $x0} {
      continue
    }
    foreach {mouth_x0 mouth_x1} [list [expr {$x0 - $mouth}] $x0 $x1 [expr {$x1 + $mouth}]] {
      set blockage [odb::dbBlockage_create $block \
        $mouth_x0 [expr {$lower_y1 - $halo}] $mouth_x1 [expr {$upper_y0 + $halo}]]
      $blockage setSoft
      incr mouths
    }
  }
}
puts "Kept $mouths corridor mouths free"

# Spread the cells around the fixed macros
global_placement -density $place(density) -routability_driven -timing_driven -skip_io

report_design_area
save_checkpoint 5_place
stage_end
