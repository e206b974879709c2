# Detailed routing

source [file join [file dirname [info script]] load.tcl]
stage_begin route_detail
load_checkpoint 10_route_global

set_routing_layers -signal $floorplan(min_layer)-$route(max_layer)

# Route on the tracks
# The cure of antennas runs at the end of the route and may add diodes.
detailed_route \
  -bottom_routing_layer $route(min_layer) \
  -top_routing_layer $route(max_layer) \
  -droute_end_iter $route(drc_iterations) \
  -output_drc [result_path 11_route_drc.rpt] \
  -verbose 1

# Check the routed wires
detailed_route -check_only -output_drc [result_path 11_route_check.rpt]
set antennas [check_antennas -report_file [result_path 11_route_antenna.rpt]]
puts "Antenna violations after routing: $antennas"
check_placement -verbose

save_checkpoint 11_route
stage_end
