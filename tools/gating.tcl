# Synthesis of one unit for the clock-gate check

# Take the output folder, thread count, unit, parameters, output kind and sources
# The parameters come as one word, NAME=VALUE pairs joined by commas, or "-" for none.
# The kind is "netlist" for the release under test and "reference" for the release
# it is compared with.
lassign $argv out_dir threads unit parameters kind
set sources [lrange $argv 5 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
file mkdir $out_dir
set_thread_count $threads

# Read the slow corner
puts "gating: $unit: reading libraries"
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Keep pads and delay cells out of logic
set_dont_use {sg13g2_IOPad* sg13g2_dlygate*}

# Keep every register of the text
# The check pairs flip-flops across releases by name, so none may be merged or
# dropped as constant.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Read the unit
set options [list -top $unit -ignore_assertions]
if {$parameters ne "-"} {
    foreach pair [split $parameters ,] {
        lappend options -parameter $pair
    }
}
puts "gating: $unit: reading [llength $sources] source files ($parameters)"
read_rtl {*}$options {*}$sources
link_design $unit

# Write the reference alone for the earlier release
# Release 1.1's units have no test_enable pin, and the checker compares only
# designs with the same ports, so the reference gets it as an input that nothing
# reads. The job holds it at 0.
if {$kind eq "reference"} {
    write_reference -findings $out_dir/reference.findings $out_dir/reference.v
    set file [open $out_dir/reference.v]
    set text [read $file]
    close $file

    # Add the pin to the module header
    if {![regexp -indices "\nmodule $unit\\((\[^)\]*)\\);\n" $text header ports]} {
        puts "gating: $unit: no module header in $out_dir/reference.v"
        exit 1
    }
    set port_list [split [string map {" " ""} [string range $text {*}$ports]] ,]
    if {"test_enable" ni $port_list} {
        set end [lindex $header 1]
        set text "[string range $text 0 [lindex $ports 1]], test_enable);\n  input test_enable;\n[string range $text [expr {$end + 1}] end]"
        puts "gating: $unit: gave release 1.1 an unread test_enable input"
    }

    set file [open $out_dir/reference.v w]
    puts -nonewline $file $text
    close $file
    puts "gating: $unit: wrote $out_dir/reference.v"
    exit 0
}

# Hold the kit cells that the text places
set placed_cells [get_cells -hierarchical -filter "ref_name =~ sg13g2_*"]
set_dont_touch $placed_cells
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
set_dont_touch $macros
puts "gating: $unit: holding [llength $placed_cells] placed kit cells and [llength $macros] SRAM macros"

# Build for area
# No clock is constrained, since the check reads only the function.
synthesize -stages $out_dir/stages
report_cell_usage > $out_dir/cells.txt
write_netlist $out_dir/netlist.v
puts "gating: $unit: wrote $out_dir/netlist.v"
