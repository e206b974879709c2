# Clock and pad arrivals of the final layout

source [file join [file dirname [info script]] measure_load.tcl]
set mode [env_or CHECK_MODE func]
set corner [env_or CHECK_CORNER slow]
set spef [env_or CHECK_SPEF build/checks/final.spef]
set out [env_or CHECK_OUT build/checks/arrivals_${mode}_$corner.tsv]
stage_begin "arrivals, $mode mode, $corner corner"

read_final_views $mode $corner $spef

# Derate by 5% both ways
# The derates spread the whole path from the clock port. Each clock tree node is
# written with its own arrivals, so that the check can take back the part that two
# pins share.
set_timing_derate -early 0.95
set_timing_derate -late 1.05

proc arrival {pin property} {
  set value [get_property $pin $property]
  if {![string is double -strict $value]} {
    return none
  }
  return [format %.4f $value]
}

proc arrivals {pin} {
  return [list [arrival $pin arrival_min_rise] [arrival $pin arrival_max_rise] \
    [arrival $pin arrival_min_fall] [arrival $pin arrival_max_fall]]
}

# Give the sense of the cell arc from one pin to another on a path
proc arc_sense {from to} {
  set sense ""
  set edges [[lindex [$to vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge from_pin] eq $from} {
      set sense [$edge sense]
      break
    }
  }
  $edges finish
  return $sense
}

# Name the tree node that drives a clock pin, adding its ancestors to the tree
# The nodes are the driver pins on the pin's late path of the rising edge, from the
# clock port on. The early path must take the same pins, or no single tree holds the
# pin, and an inverting arc would make a node's rising edge the pins' falling one;
# both stop the measurement.
proc tree_parent {pin clock} {
  set vertex [lindex [$pin vertices] 0]
  set late [sta::vertex_worst_arrival_path_rf $vertex rise max]
  set early [sta::vertex_worst_arrival_path_rf $vertex rise min]
  if {$late eq "NULL" || $early eq "NULL"} {
    return -
  }
  set pins [$late pins]
  if {$pins ne [$early pins]} {
    fail "early and late clock paths to [get_full_name $pin] part"
  }

  # Walk from the pin toward the port until a known node
  set drivers {}
  for {set index 1} {$index < [llength $pins]} {incr index} {
    set node [lindex $pins $index]
    if {![$node is_driver]} {
      continue
    }
    set name [get_full_name $node]
    lappend drivers $name
    if {[dict exists $::tree_nodes $clock $name]} {
      break
    }
    if {![$node is_top_level_port]} {
      set sense [arc_sense [lindex $pins [expr {$index + 1}]] $node]
      if {$sense ne "positive_unate"} {
        fail "clock arc into $name on the path to [get_full_name $pin] is $sense"
      }
    }
    dict set ::tree_nodes $clock $name $node
    dict set ::tree_parents $clock $name -
  }
  foreach child [lrange $drivers 0 end-1] parent [lrange $drivers 1 end] {
    dict set ::tree_parents $clock $child $parent
  }
  return [expr {[llength $drivers] ? [lindex $drivers 0] : "-"}]
}

# Find the register clock pins that launch the late and early edges at a pin
proc launching_pins {pin} {
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach edge {rise fall} {
    foreach side {max min} {
      set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
      if {$path eq "NULL"} {
        continue
      }
      foreach node [$path pins] {
        set name [get_full_name $node]
        if {[dict exists $::clocked $name]} {
          if {$name ni $found} {
            lappend found $name
          }
          break
        }
      }
    }
  }
  return [expr {[llength $found] ? [join $found ,] : "-"}]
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

proc pin_kind {pin} {
  return [expr {[dict exists $::memories [get_full_name [get_cells -of_objects $pin]]] ? "memory" : "register"}]
}

set file [open $out.part w]
puts $file "# kind\tclock\tgroup\tpin\tparent\tearly_rise\tlate_rise\tearly_fall\tlate_fall"
puts $file "# mode $mode corner $corner spef [file tail $spef]"

# Write the register and memory clock pins of each clock with their tree nodes
# A sink's parent is the node that drives it, a node's the node ahead of it, and
# the clock port has none.
set clocked [dict create]
set tree_nodes [dict create]
set tree_parents [dict create]
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set count 0
  foreach pin [all_registers -clock $name -edge_triggered -clock_pins] {
    set pin_name [get_full_name $pin]
    dict set clocked $pin_name 1
    set group [expr {[dict exists $group_of $pin_name] ? [dict get $group_of $pin_name] : "-"}]
    puts $file [join [list [pin_kind $pin] $name $group $pin_name [tree_parent $pin $name] {*}[arrivals $pin]] "\t"]
    incr count
  }
  set nodes 0
  if {[dict exists $tree_nodes $name]} {
    dict for {node_name node} [dict get $tree_nodes $name] {
      puts $file [join [list node $name - $node_name [dict get $tree_parents $name $node_name] {*}[arrivals $node]] "\t"]
      incr nodes
    }
  }
  puts "clock $name: $count register clock pins, $nodes tree nodes"
}

# Write the registers that no clock reaches
set unclocked 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set pin_name [get_full_name $pin]
  if {![dict exists $clocked $pin_name]} {
    puts $file [join [list [pin_kind $pin] none - $pin_name - none none none none] "\t"]
    incr unclocked
  }
}
puts "registers without a clock: $unclocked"

# Write the outside pins of the output pads
# Each output port's net joins the pad cell and its bond pad; the pad cell's pin is
# the one measured. A pad's parent is the clock pin of the register that launches it.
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
    puts $file [join [list pad [$bterm getName] - [iterm_name $iterm] [launching_pins $pin] {*}[arrivals $pin]] "\t"]
    incr pads
  }
}
puts "output pad pins: $pads"
close $file
file rename -force $out.part $out
puts "Wrote $out"
stage_end
