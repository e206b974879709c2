# Hand-off views

source [file join [file dirname [info script]] load.tcl]
set views(dir) [env_or VIEWS_DIR build/views]
set views(work) [env_or VIEWS_WORK build/views_work]
set views(corners) [env_or VIEWS_CORNERS {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}]
stage_begin views
read_libraries
read_db [result_path final.odb]
file mkdir $views(dir) $views(work)

# Write the abstract of the die
set lef [file join $views(dir) $flow(top).lef]
puts "Writing $lef"
write_abstract_lef $lef

# Write the netlist without supply pins
# Row fill, I/O fillers and corners have no signal pin and no timing view, so they
# are left to the netlist with supply pins.
set netlist [file join $views(dir) $flow(top).v]
puts "Writing $netlist"
write_verilog -remove_cells [concat $final(fillers) $floorplan(io_fillers) $floorplan(corner)] $netlist

# Write the netlist with supply pins
set netlist [file join $views(dir) $flow(top)_pg.v]
puts "Writing $netlist"
write_verilog -include_pwr_gnd $netlist

# Extract the wires and scale them to each corner, as sign-off does
# The kit's rules hold a single model, and each corner's file takes its capacitance
# from that model by a factor of its own.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $kit(rc_rules)
set spef [file join $views(work) $flow(top).spef]
puts "Writing $spef"
write_spef $spef
foreach corner $views(corners) {
  set scaled [corner_spef $spef [lindex [split $corner _] 0]]
  set view [file join $views(dir) $flow(top)_$corner.spef]
  puts "Writing $view"
  file copy -force $scaled $view
}
stage_end
