# Delays of a layout database at one corner

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner $::env(SIM_CORNER)

# Read the corner's libraries
# The standard cells come first, since the first library sets the units.
switch $corner {
  slow {
    set cells sg13g2_stdcell_slow_1p08V_125C
    set pads sg13g2_io_slow_1p08V_3p0V_125C
    set memories slow_1p08V_125C
  }
  fast {
    set cells sg13g2_stdcell_fast_1p32V_m40C
    set pads sg13g2_io_fast_1p32V_3p6V_m40C
    set memories fast_1p32V_m55C
  }
  default {
    puts "FAIL: no corner $corner"
    exit 1
  }
}
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
read_liberty $kit/sg13g2_io/lib/$pads.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_$memories.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$memories.lib
read_db $::env(SIM_DB)
set block [ord::get_db_block]

# Refuse a layout without clock trees
# Before the trees each group multiplexer drives its whole group, and its delays
# would say nothing about the chip.
foreach inst [$block getInsts] {
  if {![regexp {u_clock_stagger\.gen_group\\?\[(\d)\\?\]\.u_mux\.u_cell} [$inst getName] -> group]} {
    continue
  }
  set loads [llength [[[$inst findITerm X] getNet] getITerms]]
  if {$loads > 8} {
    puts "FAIL: group $group multiplexer drives [expr {$loads - 1}] pins, the layout has no clock tree"
    exit 1
  }
}

# Take wires from the routes, or from the placement before routing
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {$routed} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
  puts "sdf: $corner corner, wires extracted from the routes"
} else {
  estimate_parasitics -placement
  puts "sdf: $corner corner, wires estimated from the placement"
}

write_sdf $::env(SIM_SDF)
