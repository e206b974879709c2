# Timing model at one corner

source [file join [file dirname [info script]] load.tcl]
set corner $::env(VIEWS_CORNER)
stage_begin "timing model $corner"

# Load this corner alone
# With several corners loaded the timer can give the fast model the slow corner's
# clock-to-output times, so each corner has a session of its own.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db [result_path final.odb]

# Read the normal-operation constraints without the board's driving cell
# The driving cell names a buffer of one library, and the model's tables take their
# input slew from the design that instantiates it.
read_constraints
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

# Write the model
set model $::env(VIEWS_MODEL)
puts "Writing $model"
write_timing_model -library_name $flow(top)_$corner -cell_name $flow(top) $model
stage_end
