# Timing model read back

read_liberty $::env(VIEW_LIB)

set top $::env(VIEW_TOP)
set cell [get_lib_cells -quiet */$top]
if {[llength $cell] != 1} {
  puts "FAIL: the library has no cell $top"
  exit 1
}

# List the pins and arcs
# A clock tree arc has no from pin.
foreach pin [get_lib_pins -of_objects $cell] {
  puts "pin [get_name $pin] [get_property $pin direction]"
}
foreach arc [join [get_timing_edges -of_objects $cell]] {
  set from [expr {[$arc from] eq "NULL" ? "-" : [get_name [$arc from]]}]
  puts "arc $from [get_name [$arc to]] [$arc role]"
}

# Link the wrapper, which ties every port of the netlist to the model
read_verilog $::env(VIEW_WRAPPER)
link_design ${top}_wrapper
puts "linked [llength [get_cells *]] cells"
