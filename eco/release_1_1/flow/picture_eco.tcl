# ECO region picture

source [file join [file dirname [info script]] settings.tcl]

set def [env_or PICTURE_DEF build/eco1/flow/final.def]
set image [env_or PICTURE_PNG build/eco1/flow/eco1_region.png]
set prefix [env_or PICTURE_PREFIX eco1_]
set width [env_or PICTURE_WIDTH 1600]

foreach lef $kit(lefs) {
  read_lef $lef
}
read_def $def

# Find the box of the new cells, with a margin of 60 um
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set boxes {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    set box [$inst getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {[llength $boxes] == 0} {
  puts "ERROR: no cell named ${prefix}* in $def"
  exit 1
}
set margin [expr {60 * $units}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] + $margin}]
set area [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $units}}]
puts "Drawing [llength $boxes] cells named ${prefix}* in the box $area um"

# Keep the new cells, the nets on them and the macros, and drop the rest
# The picture is drawn without a display, where nothing can be highlighted.
set kept_nets {}
foreach inst [$block getInsts] {
  if {[string match ${prefix}* [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set kept_nets [$net getName] 1
      }
    }
  }
}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $kept_nets [$net getName]]} {
    odb::dbNet_destroy $net
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && ![string match ${prefix}* [$inst getName]]} {
    odb::dbInst_destroy $inst
  }
}
puts "Kept [dict size $kept_nets] nets on the new cells"

save_image -area $area -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $image
puts "Wrote $image"
