# Setup slack at the worst endpoints

source [file join [file dirname [info script]] measure_load.tcl]
set mode [env_or CHECK_MODE func]
set corner [env_or CHECK_CORNER slow]
set spef [env_or CHECK_SPEF build/checks/final.spef]
set out [env_or CHECK_OUT build/checks/endpoints_func_slow.tsv]
set count [env_or CHECK_ENDPOINTS 1000]
stage_begin "worst endpoints, $mode at $corner"

read_final_views $mode $corner $spef

# Write the worst setup path of each endpoint
set file [open $out.part w]
puts $file "# endpoint\tslack\tstartpoint"
puts $file "# mode $mode corner $corner spef [file tail $spef]"
set written 0
foreach path [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set start [get_full_name [get_property $path startpoint]]
  puts $file [format "%s\t%.4f\t%s" $endpoint [get_property $path slack] $start]
  incr written
}
close $file
file rename -force $out.part $out
puts "Wrote $written endpoints to $out"
stage_end
