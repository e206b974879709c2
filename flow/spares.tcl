# Spare cells

source [file join [file dirname [info script]] load.tcl]
stage_begin spares
load_checkpoint 7_resize

set block [ord::get_db_block]
set db [ord::get_db]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# Lay out one island
# The cells go into rows of about equal width, widest first.
lassign $spares(tie) tie_master tie_pin
set cells {}
foreach {master count} $spares(mix) {
  for {set k 0} {$k < $count} {incr k} {
    lappend cells [list $master $k]
  }
}
set inputs 0
foreach cell $cells {
  foreach mterm [[$db findMaster [lindex $cell 0]] getMTerms] {
    if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
      incr inputs
    }
  }
}
set ties [expr {($inputs + $spares(tie_fanout) - 1) / $spares(tie_fanout)}]
for {set k 0} {$k < $ties} {incr k} {
  lappend cells [list $tie_master $k]
}
set widths {}
foreach cell $cells {
  lappend widths [list [[$db findMaster [lindex $cell 0]] getWidth] $cell]
}
for {set row 0} {$row < $spares(island_rows)} {incr row} {
  set row_cells($row) {}
  set row_width($row) 0
}
foreach entry [lsort -integer -decreasing -index 0 $widths] {
  set row 0
  for {set other 1} {$other < $spares(island_rows)} {incr other} {
    if {$row_width($other) < $row_width($row)} {
      set row $other
    }
  }
  lappend row_cells($row) [lindex $entry 1]
  incr row_width($row) [lindex $entry 0]
}
set island_width 0
for {set row 0} {$row < $spares(island_rows)} {incr row} {
  set island_width [expr {max($island_width, $row_width($row))}]
}
set island_height [expr {$spares(island_rows) * $row_height}]
puts [format "Island of %d spares and %d ties for %d inputs, %.2f x %.2f um" \
  [expr {[llength $cells] - $ties}] $ties $inputs [microns $island_width] [microns $island_height]]

# Write what the plan needs
# The registers stand where legal placement and repair left them. The stagger's rows
# beside the clock pad are kept free, since the clock tree stage places it there.
set plan_input [result_path spare_plan_input.txt]
set out [open $plan_input w]
puts $out [format "core %.3f %.3f %.3f %.3f" [microns [$core xMin]] [microns [$core yMin]] \
  [microns [$core xMax]] [microns [$core yMax]]]
puts $out [format "island %.3f %.3f" [microns $island_width] [microns $island_height]]
lassign $floorplan(keepout) keep_x0 keep_y0 keep_x1 keep_y1
puts $out [format "keepout %.3f %.3f %.3f %.3f" \
  [expr {[microns [$core xMin]] + $keep_x0}] [expr {[microns [$core yMin]] + $keep_y0}] \
  [expr {[microns [$core xMin]] + $keep_x1}] [expr {[microns [$core yMin]] + $keep_y1}]]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  puts $out [format "blockage %.3f %.3f %.3f %.3f" \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
set pad_box [[$block findInst $cts(clock_pad)] getBBox]
set pad_y [microns [expr {([$pad_box yMin] + [$pad_box yMax]) / 2}]]
set stagger_reach [expr {10 * [microns $row_height]}]
if {[$pad_box xMax] <= [$core xMin]} {
  set stagger_x0 [microns [$core xMin]]
  set stagger_x1 [expr {$stagger_x0 + 2 * $cts(stagger_width)}]
} else {
  set stagger_x1 [microns [$core xMax]]
  set stagger_x0 [expr {$stagger_x1 - 2 * $cts(stagger_width)}]
}
puts $out [format "blockage %.3f %.3f %.3f %.3f" \
  $stagger_x0 [expr {$pad_y - $stagger_reach}] $stagger_x1 [expr {$pad_y + $stagger_reach}]]
set registers 0
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    set box [$inst getBBox]
    puts $out [format "macro %s %.3f %.3f %.3f %.3f" [$inst getName] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  } elseif {[regexp {^sg13g2_s?df} [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    puts $out [format "register %.3f %.3f" \
      [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
    incr registers
  }
}
close $out
puts "Wrote $registers registers to $plan_input"

# Plan the islands
set sites_file [result_path spare_sites.txt]
if {[catch {exec python3 scripts/spare_islands.py --settings [file join [file dirname [info script]] settings.tcl] \
      plan --input $plan_input --out $sites_file 2>@1} output]} {
  puts $output
  fail "the island plan failed"
}
puts $output
set sites {}
set in [open $sites_file r]
while {[gets $in line] >= 0} {
  lassign [split $line "\t"] kind x y where
  lappend sites [list [dbu $x] [dbu $y] $where]
}
close $in
set sites [lsort -integer -index 0 $sites]
set sites [lsort -integer -decreasing -index 1 $sites]

# Find the row that holds a box
proc row_under {x0 y x1} {
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      return $row
    }
  }
  return NULL
}

# Place the islands, fixed, with every input on a tie of their own
set listing [open [result_path spares.tsv] w]
puts $listing "# spare\tinstance\tcell\tisland\tx\ty\twhere"
set island 0
set placed 0
set held {}
foreach site $sites {
  lassign $site centre_x centre_y where
  set x0 [expr {[$core xMin] + [snap [expr {$centre_x - $island_width / 2 - [$core xMin]}] $site_width]}]
  set y0 [expr {[$core yMin] + [snap [expr {$centre_y - $island_height / 2 - [$core yMin]}] $row_height]}]
  set tie_nets {}
  for {set k 0} {$k < $ties} {incr k} {
    set net [odb::dbNet_create $block [format "%s_%02d_tie_%d" $spares(prefix) $island $k]]
    lappend tie_nets $net
  }
  set tied 0
  for {set row 0} {$row < $spares(island_rows)} {incr row} {
    set y [expr {$y0 + $row * $row_height}]
    set db_row [row_under $x0 $y [expr {$x0 + $island_width}]]
    if {$db_row eq "NULL"} {
      fail [format "island %d at (%.2f, %.2f) is not on a row" $island [microns $x0] [microns $y]]
    }
    set x $x0
    foreach cell $row_cells($row) {
      lassign $cell master_name k
      set master [$db findMaster $master_name]
      set short [string map {sg13g2_ ""} $master_name]
      set name [format "%s_%02d_%s_%d" $spares(prefix) $island $short $k]
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient [$db_row getOrient]
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      lappend held $inst
      if {$master_name eq $tie_master} {
        [$inst findITerm $tie_pin] connect [lindex $tie_nets $k]
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [lindex $tie_nets [expr {$tied / $spares(tie_fanout)}]]
            incr tied
          }
        }
      }
      puts $listing [format "spare\t%s\t%s\t%d\t%d\t%d\t%s" $name $master_name $island $x $y $where]
      incr x [$master getWidth]
      incr placed
    }
  }
  incr island
}
close $listing
global_connect

# Keep repair off the spares and their ties
# The database refuses a connection to a cell that is held, so this comes last.
foreach inst $held {
  $inst setDoNotTouch 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      $net setDoNotTouch 1
    }
  }
}
puts "Placed $placed spare and tie cells in $island islands"

# Make room for the islands
detailed_placement
check_placement -verbose
check_endpoints
set_placement_margins
report_placement_timing 7_spares

# Write the layout for the early checks and the picture
puts "Writing [result_path placed.def]"
write_def [result_path placed.def]
save_checkpoint 7_spares
stage_end
