# Netlist read back with parasitics or constraints

# Link the netlist
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_verilog $::env(VIEW_NETLIST)
link_design $::env(VIEW_TOP)
puts "linked [llength [get_cells *]] cells"

# Count the loads of a driver, a pin or an input port
# A spare cell's output pin has no net at all, so ask the pin for it.
proc load_count {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    set net [get_nets -quiet -of_objects $port]
  } else {
    set net [[get_pins $name] net]
    if {$net eq "NULL"} {
      return 0
    }
  }
  if {[llength $net] == 0} {
    return 0
  }
  return [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
}

# Read the parasitics and list every driver left without them
if {[info exists ::env(VIEW_SPEF)]} {
  puts "reading $::env(VIEW_SPEF)"
  read_spef $::env(VIEW_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  puts $report
  set listing 0
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      puts "unannotated drivers $count"
      set listing 1
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      puts "partially annotated drivers $count"
      set listing 0
    } elseif {$listing && [string trim $line] ne ""} {
      set name [string trim $line]
      puts "unannotated $name loads [load_count $name]"
    }
  }
}

# Read the constraints
if {[info exists ::env(VIEW_SDC)]} {
  puts "reading $::env(VIEW_SDC)"
  read_sdc $::env(VIEW_SDC)
  set clocks {}
  foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
  }
  puts "clocks [join $clocks ,]"
}
