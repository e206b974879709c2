# Scan flop swap

source [file join [file dirname [info script]] load.tcl]
stage_begin scan_swap
load_checkpoint 1_floorplan

set block [ord::get_db_block]
set db [ord::get_db]
array set scan_twin $scan(pairs)

# Find the scan enable net behind its pad
set enable_pad [$block findInst u_pad_$scan(enable_port)]
if {$enable_pad eq "NULL"} {
  fail "no pad for $scan(enable_port)"
}
set enable_net [[$enable_pad findITerm p2c] getNet]
if {$enable_net eq "NULL"} {
  fail "the $scan(enable_port) pad drives no net"
}
puts "Scan enable net [$enable_net getName]"

# Collect the flops to swap
set flops {}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    lappend flops $inst
  } elseif {[string match sg13g2_df* [$master getName]]} {
    lappend unknown [$inst getName]
  }
}
if {[llength $unknown] > 0} {
  fail "[llength $unknown] flops have no scan twin, such as [lindex $unknown 0]"
}
puts "Swapping [llength $flops] flops"

# Swap each flop, keeping its name and nets
# SCD loops back from Q until the chains are stitched after placement, so that no input
# floats in the meantime.
set tie_cell [$db findMaster [lindex $scan(tie_high) 0]]
set tie_pin [lindex $scan(tie_high) 1]
set ties 0
foreach inst $flops {
  set name [$inst getName]
  set twin [$db findMaster $scan_twin([[$inst getMaster] getName])]
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $enable_net
  [$scan_flop findITerm SCD] connect [[$scan_flop findITerm Q] getNet]

  # Tie a reset that the netlist left open
  set reset [$scan_flop findITerm RESET_B]
  if {[$reset getNet] eq "NULL"} {
    set tie [odb::dbInst_create $block $tie_cell ${name}_reset_tie]
    set tie_net [odb::dbNet_create $block ${name}_reset_tie]
    [$tie findITerm $tie_pin] connect $tie_net
    $reset connect $tie_net
    incr ties
  }
}
puts "Swapped [llength $flops] flops, tied $ties open resets"

# Check that no plain flop is left and every scan flop has a clock
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match sg13g2_df* $name]} {
    fail "flop [$inst getName] was not swapped"
  }
  if {[string match sg13g2_sdf* $name] && [[$inst findITerm CLK] getNet] eq "NULL"} {
    fail "scan flop [$inst getName] has no clock"
  }
}

save_checkpoint 2_scan_swap
stage_end
