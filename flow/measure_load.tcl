# Steps the checks share

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] clocks.tcl]

# Kit views of the typical corner
set kit(typ_libs) [list \
  $kit(ref)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $kit(ref)/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $kit(ref)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib \
  $kit(ref)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib]

proc need_file {path} {
  if {![file exists $path]} {
    fail "$path not found"
  }
}

# Read the final layout in one mode at one corner with its parasitics
proc read_final_views {mode corner spef} {
  if {![info exists ::kit(${corner}_libs)]} {
    fail "no corner $corner"
  }
  need_file [result_path final.odb]
  need_file $spef
  foreach lib $::kit(${corner}_libs) {
    read_liberty $lib
  }
  read_db [result_path final.odb]
  set ::clock_tree_built 1
  set ::flow(sdc) [format $::flow(mode_sdc) $mode]
  read_constraints
  set_propagated_clock [all_clocks]
  read_spef [corner_spef $spef $corner]
  check_parasitics
}

# Stop on a driver without parasitics that has loads
# The unused read ports of the memories drive open nets and have none.
proc check_parasitics {} {
  utl::redirectStringBegin
  report_parasitic_annotation -report_unannotated
  set text [utl::redirectStringEnd]
  if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
    fail "no parasitic annotation report"
  }
  set loaded 0
  foreach line [split $text "\n"] {
    if {![string match " *" $line]} {
      continue
    }
    set pin [get_pins [string trim $line]]
    if {[llength [get_pins -of_objects [get_nets -of_objects $pin]]] > 1} {
      puts "  no parasitics on the loaded net of [string trim $line]"
      incr loaded
    }
  }
  if {$loaded > 0} {
    fail "$loaded drivers with loads have no parasitics"
  }
  puts "Parasitics on every loaded net ($count open drivers without)"
}
