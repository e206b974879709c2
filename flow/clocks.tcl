# Clock network queries

# Find the group multiplexers of the stagger by group
proc group_muxes {} {
  set muxes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $::scan(group_driver) [$inst getName] -> group]} {
      dict set muxes $group $inst
    }
  }
  if {[dict size $muxes] != 4} {
    fail "found [dict size $muxes] stagger group multiplexers, not 4"
  }
  return $muxes
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[lsearch -exact $::cts(buffers) $master] >= 0 || [string match sg13g2_inv_* $master]}]
}

proc is_clock_gate {inst} {
  return [expr {[[$inst getMaster] findMTerm GCLK] ne "NULL"}]
}

# Collect the clock pins of registers and macros that a net reaches through buffers
# The search passes clock gates too, unless gates is 0, when their registers are
# left out.
proc clock_sinks {net {gates 1}} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[is_buffer $inst] || ($gates && [is_clock_gate $inst] && $pin eq "CLK")} {
      set out [output_iterm $inst]
      if {$out ne "NULL" && [$out getNet] ne "NULL"} {
        lappend sinks {*}[clock_sinks [$out getNet] $gates]
      }
    } elseif {[is_clock_gate $inst]} {
      continue
    } elseif {$pin eq "CLK" || ([is_macro $inst] && $pin in $::cts(macro_clock_pins))} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Collect the cells whose input pin passes a test, on a net or behind its buffers
# The walk goes on through a cell that passes, as through a buffer.
proc clock_loads {net test} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[{*}$test $iterm]} {
      lappend found $inst
    } elseif {![is_buffer $inst]} {
      continue
    }
    set out [output_iterm $inst]
    if {$out ne "NULL" && [$out getNet] ne "NULL"} {
      lappend found {*}[clock_loads [$out getNet] $test]
    }
  }
  return $found
}

proc is_gate_clock_pin {iterm} {
  return [expr {[is_clock_gate [$iterm getInst]] && [[$iterm getMTerm] getName] eq "CLK"}]
}

# Collect the clock gates that a net reaches through buffers and gates
proc clock_gates {net} {
  return [clock_loads $net is_gate_clock_pin]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Clock arrival at a pin, midway between early and late, or nothing if untimed
proc clock_arrival {iterm} {
  set pin [get_pins [iterm_name $iterm]]
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {![string is double -strict $early] || ![string is double -strict $late]} {
    return {}
  }
  return [expr {($early + $late) / 2.0}]
}

# Collect the arrivals at each group's registers and memories
# Registers behind clock gates count among the registers, and are also listed
# apart as gated.
proc group_arrivals {} {
  set arrivals {}
  dict for {group mux} [group_muxes] {
    set net [[output_iterm $mux] getNet]
    set times(registers) {}
    set times(memories) {}
    set times(gated) {}
    set free [dict create]
    foreach iterm [clock_sinks $net 0] {
      dict set free $iterm 1
    }
    foreach iterm [clock_sinks $net] {
      set time [clock_arrival $iterm]
      if {$time eq ""} {
        continue
      }
      if {[is_macro [$iterm getInst]]} {
        lappend times(memories) $time
        continue
      }
      lappend times(registers) $time
      if {![dict exists $free $iterm]} {
        lappend times(gated) $time
      }
    }
    dict set arrivals $group [array get times]
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc group_means {} {
  set means {}
  dict for {group kinds} [group_arrivals] {
    set times [dict get $kinds registers]
    if {[llength $times] > 0} {
      dict set means $group [mean $times]
    }
  }
  return $means
}

# Report clock arrival at each group's registers and memories, also to a file
proc report_group_arrival {{label ""} {file ""}} {
  set lines {}
  set all {}
  dict for {group kinds} [group_arrivals] {
    set times [dict get $kinds registers]
    if {[llength $times] == 0} {
      lappend lines "${label}group $group: no timed registers"
      continue
    }
    lappend all {*}$times
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set line [format "%sgroup %d: %d registers at %.3f to %.3f ns, mean %.3f, skew %.3f" \
      $label $group [llength $times] $low $high [mean $times] [expr {$high - $low}]]
    set gated [dict get $kinds gated]
    if {[llength $gated] > 0} {
      append line [format ", %d behind gates at mean %.3f" [llength $gated] [mean $gated]]
    }
    set memories [dict get $kinds memories]
    if {[llength $memories] > 0} {
      append line [format ", memories at %.3f to %.3f" \
        [tcl::mathfunc::min {*}$memories] [tcl::mathfunc::max {*}$memories]]
    }
    lappend lines $line
  }
  if {[llength $all] > 0} {
    set low [tcl::mathfunc::min {*}$all]
    set high [tcl::mathfunc::max {*}$all]
    lappend lines [format "%sall groups: %.3f to %.3f ns, mean %.3f, skew %.3f" \
      $label $low $high [mean $all] [expr {$high - $low}]]
  }
  foreach line $lines {
    puts $line
    if {$file ne ""} {
      puts $file $line
    }
  }
}
