# Layout pictures

source [file join [file dirname [info script]] settings.tcl]

set def [env_or PICTURE_DEF $flow(results)/placed.def]
set image [env_or PICTURE_PNG $flow(results)/layout.png]
set grid_image [file rootname $image]_grid.png
set width [env_or PICTURE_WIDTH 2400]

foreach lef $kit(lefs) {
  read_lef $lef
}
read_def $def

# Draw the cells without the supply nets, which would cover them
puts "Drawing $def into $image"
save_image -width $width \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $image

# Draw the power grid over the same floorplan
if {[env_or PICTURE_GRID 1]} {
  puts "Drawing the power grid into $grid_image"
  save_image -width $width \
    -display_option {Nets/Power true} \
    -display_option {Nets/Ground true} \
    $grid_image
}
puts "Wrote $image"
