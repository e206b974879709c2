# Clock and pad arrivals of the final layout

source [file join [file dirname [info script]] measure_load.tcl]
set mode [env_or CHECK_MODE func]
set corner [env_or CHECK_CORNER slow]
set spef [env_or CHECK_SPEF build/checks/final.spef]
set out [env_or CHECK_OUT build/checks/arrivals_${mode}_$corner.tsv]
stage_begin "arrivals, $mode mode, $corner corner"

read_final_views $mode $corner $spef

# Derate by 5% both ways
# The clock paths of two groups share the pad and the stagger gate, and the derates
# spread that stem too, since nothing removes the common part here.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    return none
  }
  return [format %.4f $value]
}

proc is_bus_mux_input {iterm} {
  return [expr {[[$iterm getInst] getName] in $::cts(bus_muxes)}]
}

# Name the group of each stagger sink, the gated and bus registers' too
# The sink search passes the clock gates. In test mode the bus registers take their
# group's clock through the bus multiplexers, which it does not pass.
set group_of [dict create]
dict for {group mux} [group_muxes] {
  set net [[output_iterm $mux] getNet]
  set sinks [clock_sinks $net]
  foreach bus_mux [clock_loads $net is_bus_mux_input] {
    lappend sinks {*}[clock_sinks [[output_iterm $bus_mux] getNet]]
  }
  foreach iterm $sinks {
    dict set group_of [get_full_name [get_pins [iterm_name $iterm]]] $group
  }
}
set memories [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_macro $inst]} {
    dict set memories [get_full_name [get_cells [$inst getName]]] 1
  }
}

set file [open $out.part w]
puts $file "# kind\tclock\tgroup\tpin\tearly_rise\tlate_rise\tearly_fall\tlate_fall"
puts $file "# mode $mode corner $corner spef [file tail $spef]"

# Write the register clock pins of each clock
set clocked [dict create]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set count 0
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    dict set clocked $pin_name 1
    set group [expr {[dict exists $group_of $pin_name] ? [dict get $group_of $pin_name] : "-"}]
    set kind [expr {[dict exists $memories [get_full_name [get_cells -of_objects $pin]]] ? "memory" : "register"}]
    puts $file [join [list $kind $name $group $pin_name \
      [arrival $pin arrival_min_rise] [arrival $pin arrival_max_rise] \
      [arrival $pin arrival_min_fall] [arrival $pin arrival_max_fall]] "\t"]
    incr count
  }
  puts "clock $name: $count register clock pins"
}

# Write the registers that no clock reaches
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set pin_name [get_full_name $pin]
  if {![dict exists $clocked $pin_name]} {
    puts $file [join [list register none - $pin_name none none none none] "\t"]
    incr unclocked
  }
}
puts "registers without a clock: $unclocked"

# Write the outside pins of the output pads
# Each output port's net joins the pad cell and its bond pad; the pad cell's pin is
# the one measured.
set pads 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![is_pad [$iterm getInst]] || [$master getName] eq $floorplan(bond_pad)} {
      continue
    }
    set pin [get_pins [iterm_name $iterm]]
    puts $file [join [list pad [$bterm getName] - [iterm_name $iterm] \
      [arrival $pin arrival_min_rise] [arrival $pin arrival_max_rise] \
      [arrival $pin arrival_min_fall] [arrival $pin arrival_max_fall]] "\t"]
    incr pads
  }
}
puts "output pad pins: $pads"
close $file
file rename -force $out.part $out
puts "Wrote $out"
stage_end
