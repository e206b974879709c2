# Abstract read back

read_lef $::env(VIEW_TECH_LEF)
read_lef $::env(VIEW_LEF)

set top $::env(VIEW_TOP)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  puts "FAIL: the abstract has no macro $top"
  exit 1
}

# List the macro and its pins
set microns [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts [format "macro %s class %s size %.3f %.3f obstructions %d" $top [$master getType] \
  [expr {double([$master getWidth]) / $microns}] [expr {double([$master getHeight]) / $microns}] \
  [llength [$master getObstructions]]]
foreach mterm [$master getMTerms] {
  set shapes 0
  set layers {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      incr shapes
      lappend layers [[$box getTechLayer] getName]
    }
  }
  puts "pin [$mterm getName] [$mterm getIoType] [$mterm getSigType] $shapes [join [lsort -unique $layers] ,]"
}
