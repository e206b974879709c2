# Parasitics of the final layout

source [file join [file dirname [info script]] load.tcl]
set spef [env_or CHECK_SPEF build/checks/final.spef]
stage_begin "parasitics for the checks"

read_db [result_path final.odb]

# Extract with the kit's rules, as the final stage does
# The rules hold one model, which the corners scale when they read it.
define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $kit(rc_rules)
file mkdir [file dirname $spef]
puts "Writing $spef"
write_spef $spef.part
file rename -force $spef.part $spef
stage_end
