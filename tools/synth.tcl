# Synthesis of the chip top

# Take the output folder, thread count, constraints and sources from the command line
lassign $argv out_dir threads sdc_file
set sources [lrange $argv 3 end]
set top flatiron_vtm
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner
# The standard cells come first, since the first library sets the units, and the
# SRAM views come last.
puts "synthesis: reading libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib

# Take wires from the technology
# Without the LEF the estimate falls back on the library's wire load model, which
# overstates the wires of a design this size several times.
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Keep pads and delay cells out of logic
set_dont_use {sg13g2_IOPad* sg13g2_dlygate*}

# Keep every register of the text
# The register-level check pairs flip-flops with the RTL by name and polarity, so
# none may be merged, dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the design
puts "synthesis: reading [llength $sources] source files"
read_rtl -top $top -ignore_assertions {*}$sources
link_design $top

# Hold the kit cells that the text places
# The stagger's clock gate and delay lines only feed multiplexer inputs, and the
# scan multiplexers see a constant arm until the layout stitches the chains.
set placed_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
set_dont_touch $placed_cells
puts "synthesis: holding [llength $placed_cells] placed kit cells"

# Hold the macros
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set_dont_touch $macros
puts "synthesis: holding [llength $macros] SRAM macros"

# Read the constraints of normal operation
puts "synthesis: reading $sdc_file"
read_sdc $sdc_file

# Leave room for the layout
# Build to a late derate 5% above that of the constraints, which the layout then
# spends on wires and repair.
set_timing_derate -late 1.10 -cell_delay

# Build
puts "synthesis: building"
synthesize -stages $out_dir/stages
report_results

# Write the reports
report_results > $out_dir/results.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt
report_cell_usage > $out_dir/cells.txt
report_check_types > $out_dir/limits.txt
write_register_record -flat $out_dir/registers.tsv

# Write the netlist
write_netlist $out_dir/$top.v
puts "synthesis: wrote $out_dir/$top.v"

# Write the reference of the equivalence check
# It is read from the same sources in the same run, so an RTL edit during the build
# cannot part it from the netlist.
write_reference -findings $out_dir/reference.findings $out_dir/reference.v
puts "synthesis: wrote $out_dir/reference.v"
