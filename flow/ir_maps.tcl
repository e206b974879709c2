# Static IR drop of the core supplies

source [file join [file dirname [info script]] measure_load.tcl]
set load [env_or IR_LOAD func]
set spef [env_or CHECK_SPEF build/checks/final.spef]
set saif [env_or IR_SAIF build/checks/workload.saif]
set saif_scope [env_or IR_SAIF_SCOPE flatiron_vtm_tb/dut]
set out [env_or CHECK_OUT build/checks]
stage_begin "IR drop, $load load"

# Supply pads and rails
set ir(supply_pads) {sg13g2_IOPadVdd sg13g2_IOPadVss}
set ir(nets) {VDD 1.2 VSS 0.0}
set ir(top_layer) TopMetal2
# Shift toggles every flop and net on half the edges of the tester clock
set ir(shift_activity) 0.5

# Give each net's driver the activity that the simulation counted on the net
# The timer matches activity files by pin, and of a flat netlist it would find only
# the ports, so the nets are read here and set on their drivers.
proc read_net_activity {path scope} {
  need_file $path
  set block [ord::get_db_block]
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set file [open $path r]
  set stack {}
  set unit ""
  set duration ""
  set found 0
  set missing 0
  while {[gets $file line] >= 0} {
    set line [string trim $line]
    regexp {^\(TIMESCALE (\d+) (fs|ps|ns|us)\)$} $line -> number prefix
    regexp {^\(DURATION (\d+)\)$} $line -> duration
    if {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
      lappend stack $name
      continue
    }
    if {$line eq ")" && [llength $stack] > 0} {
      set stack [lrange $stack 0 end-1]
      continue
    }
    if {[join $stack /] ne $scope || ![string match "(*(T0 *" $line]} {
      continue
    }
    if {![regexp {^\((\S+) \(T0 \d+\) \(T1 (\d+)\) \(TX \d+\) \(TC (\d+)\)\)$} $line -> name high toggles]} {
      fail "unparsed activity line: $line"
    }
    if {![info exists prefix] || $duration eq "" || $duration == 0} {
      fail "no time scale or duration before the nets of $path"
    }
    # Look the net up with the layout's escapes, then as it stands
    set name [regsub -all {\\(.)} $name {\1}]
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    if {$net eq "NULL"} {
      set net [$block findNet $name]
    }
    if {$net eq "NULL"} {
      incr missing
      continue
    }
    set nanoseconds [expr {$duration * $number * [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $prefix]}]
    set density [expr {$toggles / $nanoseconds}]
    set duty [expr {double($high) / $duration}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set_power_activity -pins [get_pins [iterm_name $iterm]] -density $density -duty $duty
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni $clock_ports} {
        set_power_activity -input_ports [get_ports [$bterm getName]] -density $density -duty $duty
      }
    }
    incr found
  }
  close $file
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      incr nets
    }
  }
  return [format "%d of %d nets from %s, %d of its nets not in the layout, %.0f us" \
    $found $nets [file tail $path] $missing [expr {$nanoseconds / 1000.0}]]
}

# Read the layout at the typical corner
set mode [expr {$load eq "shift" ? "shift" : "func"}]
read_final_views $mode typ $spef
file mkdir $out

# Set the activity of the load
# Activities go pin by pin, since a design-wide setting would override them.
if {$load eq "func"} {
  set activity [read_net_activity $saif $saif_scope]
} elseif {$load eq "shift"} {
  set pins {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] eq "output" && ![get_property $pin is_clock]} {
      lappend pins $pin
    }
  }
  set_power_activity -input -activity $ir(shift_activity) -duty 0.5
  set_power_activity -pins $pins -activity $ir(shift_activity) -duty 0.5
  set activity [format "%d driver pins off the clock network and the inputs at %.2f transitions a clock period" \
    [llength $pins] $ir(shift_activity)]
} else {
  fail "no load $load"
}
puts "activity: $activity"

# Take the pads off the core load
# An output pad's power is mostly its board load on the I/O supply, which the core
# grid does not carry.
set pad_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_pad $inst]} {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
        lappend pad_pins [get_pins [iterm_name $iterm]]
      }
    }
  }
}
set_power_activity -pins $pad_pins -activity 0 -duty 0
puts "[llength $pad_pins] pad pins held still"

# Report the power of the load
set power_file [file join $out ir_${load}_power]
puts "Writing $power_file.rpt and .json"
report_power
report_power > $power_file.rpt
report_power -format json > $power_file.json

# Write the layout's boxes and the load
set block [ord::get_db_block]
set info [open [file join $out ir_$load.info.part] w]
puts $info "load\t$load"
puts $info "activity\t$activity"
foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
  puts $info [format "%s\t%.3f\t%.3f\t%.3f\t%.3f" $name [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
foreach {net volts} $ir(nets) {
  puts $info "supply\t$net\t$volts"
}

# Find the supply pad of a net nearest a point
# The grid builder may land a pad's strap on the next pad of the ring, whose rail
# carries the current on for that short way.
proc feeding_pad {net x y} {
  set master [dict get {VDD sg13g2_IOPadVdd VSS sg13g2_IOPadVss} $net]
  set best ""
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs([microns [expr {([$box xMin] + [$box xMax]) / 2}]] - $x)
                      + abs([microns [expr {([$box yMin] + [$box yMax]) / 2}]] - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [$inst getName]]
    }
  }
  return [lindex $best 1]
}

# Find where a strap meets a shape of its net on the top layer
proc ring_landing {net strap} {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne $::ir(top_layer)} {
        continue
      }
      set x0 [expr {max([$wire xMin], [$strap xMin])}]
      set x1 [expr {min([$wire xMax], [$strap xMax])}]
      set y0 [expr {max([$wire yMin], [$strap yMin])}]
      set y1 [expr {min([$wire yMax], [$strap yMax])}]
      if {$x0 < $x1 && $y0 < $y1} {
        return [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
      }
    }
  }
  return ""
}

# Write the sources of each rail
# A rail is fed where its straps land on the core supply pads.
foreach {net volts} $ir(nets) {
  set vsrc [file join $out ir_${load}_$net.vsrc]
  set file [open $vsrc w]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $ir(supply_pads)} {
      continue
    }
    set box [$inst getBBox]
    foreach swire [[$block findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {[$wire isVia] || [$wire xMax] < [$box xMin] || [$wire xMin] > [$box xMax]
            || [$wire yMax] < [$box yMin] || [$wire yMin] > [$box yMax]} {
          continue
        }
        set x [microns [expr {(max([$wire xMin], [$box xMin]) + min([$wire xMax], [$box xMax])) / 2}]]
        set y [microns [expr {(max([$wire yMin], [$box yMin]) + min([$wire yMax], [$box yMax])) / 2}]]
        set size [microns [expr {min([$wire xMax] - [$wire xMin], [$wire yMax] - [$wire yMin])}]]

        # Feed a strap below the top layer where it meets the ring
        # The solver ties a source to the net's top layer alone, and a TopMetal1 strap
        # has no such layer over the pad. Its 60 um to the ring are left out.
        if {[[$wire getTechLayer] getName] ne $ir(top_layer)} {
          set landing [ring_landing [$block findNet $net] $wire]
          if {$landing eq ""} {
            fail "the [[$wire getTechLayer] getName] strap of $net at [$inst getName] meets no $ir(top_layer) shape"
          }
          lassign $landing x y
        }
        puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
        set pad [feeding_pad $net $x $y]
        puts $info [format "source\t%s\t%s\t%.3f\t%.3f\t%.3f" $net $pad $x $y $size]
        puts "$net fed from $pad at [$inst getName] on [[$wire getTechLayer] getName]"
        incr count
      }
    }
  }
  close $file
  if {$count == 0} {
    fail "no strap of $net lands on a core supply pad"
  }
}

# Solve each rail
foreach {net volts} $ir(nets) {
  set voltages [file join $out ir_${load}_$net.voltages.csv]
  set_pdnsim_net_voltage -net $net -voltage $volts
  puts "Writing $voltages"
  analyze_power_grid -net $net -vsrc [file join $out ir_${load}_$net.vsrc] -voltage_file $voltages \
    -enable_em -em_outfile [file join $out ir_${load}_$net.currents.csv]
}

# Mark the load as solved
# The summary goes in place last, so that a solve that stopped leaves none.
close $info
file rename -force [file join $out ir_$load.info.part] [file join $out ir_$load.info]
stage_end
