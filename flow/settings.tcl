# Layout settings

# Inputs and results
proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set flow(netlist) [env_or FLOW_NETLIST build/synth/flatiron_vtm.v]
set flow(sdc) [env_or FLOW_SDC constraints/func.sdc]
set flow(results) [env_or FLOW_RESULTS build/flow]
set flow(top) flatiron_vtm
# Modes timed from the clock tree on, the first being the main one
set flow(modes) {func shift capture bist}
set flow(mode_sdc) {constraints/%s.sdc}

# Kit views
set kit(ref) $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set kit(platform) $::env(FLOW_HOME)/platforms/ihp-sg13g2
# Take the physical views from the flow's platform, as sign-off reads the layout with
# them. Its technology has no generated TopVia arrays, which the kit's LEF adds, and a
# layout made with those could not be read back there.
set kit(lefs) [list \
  $kit(platform)/lef/sg13g2_tech.lef \
  $kit(platform)/lef/sg13g2_stdcell.lef \
  $kit(platform)/lef/sg13g2_io.lef \
  $kit(platform)/lef/bondpad_70x70.lef \
  $kit(ref)/sg13g2_sram/lef/RM_IHPSG13_2P_1024x32_c2_bm_bist.lef \
  $kit(ref)/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef]
set kit(slow_libs) [list \
  $kit(ref)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $kit(ref)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $kit(ref)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_slow_1p08V_125C.lib \
  $kit(ref)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib]
set kit(fast_libs) [list \
  $kit(ref)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $kit(ref)/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $kit(ref)/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_fast_1p32V_m55C.lib \
  $kit(ref)/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib]
# Parasitics
# Every stage estimates wires from the extraction rules. The platform's per-layer
# values, fitted on small designs, read long nets here at half the extracted
# capacitance (0.055 pF for 0.107 pF on one net of 445 um).
set kit(rc_rules) $kit(platform)/IHP_rcx_patterns.rules
# The rules hold one model, and sign-off scales its capacitance by corner
set parasitics(cap_scale) {slow 1.12 typ 1.0 fast 0.88}
set kit(site) CoreSite

# Keep the delay cells for the clock stagger
set kit(dont_use) {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dlygate*}

# Floorplan
# The die and core keep the outline of release 1.0, fixed at its RTL freeze, where
# the core held that netlist at 54%. A later netlist must fit it within the tolerance.
set floorplan(die) 2710
set floorplan(core) {371.04 366.66 2338.56 2336.04}
set floorplan(utilization) 0.54
set floorplan(utilization_tolerance) 0.03

# Leave room for the seal ring and for the bond pads outside the pad cells, which
# carry no pad opening of their own
set floorplan(seal_ring_space) 70
set floorplan(bond_pad) bondpad_70x70
set floorplan(bond_pad_depth) 70
set floorplan(pad_depth) 180
set floorplan(pad_width) 80
set floorplan(pad_min_gap) 2
set floorplan(ring_space) 50
set floorplan(keepout) {0 0 200 200}
set floorplan(corner) sg13g2_Corner
set floorplan(io_fillers) {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}
set floorplan(min_layer) Metal2
set floorplan(max_layer) Metal5

# Pads of each side in reading order, west and east from north to south, north
# from west to east, south from east to west
set floorplan(pads_west) {
  ds1_data_0 ds1_clk_0 clk rst_n test_mode vdd_west0 vss_west0 scan_en bist_en rx_clk
  rx_data_7 rx_data_6 rx_data_5 rx_data_4 rx_data_3 rx_data_2 rx_data_1 rx_data_0
  vdd_west1 vss_west1 rx_spe rx_c1j1v1 ds1_data_27 ds1_clk_27
}
set floorplan(pads_north) {
  ds1_data_1 ds1_clk_1 ds1_data_2 ds1_clk_2 ds1_data_3 ds1_clk_3
  ds1_data_4 ds1_clk_4 ds1_data_5 ds1_clk_5 vdd_north0 vss_north0
  ds1_data_6 ds1_clk_6 ds1_data_7 ds1_clk_7 ds1_data_8 ds1_clk_8
  ds1_data_9 ds1_clk_9 ds1_data_10 ds1_clk_10 iovdd_north iovss_north
}
set floorplan(pads_east) {
  ds1_data_11 ds1_clk_11 ds1_data_12 ds1_clk_12 ds1_data_13 ds1_clk_13
  tx_clk tx_data_7 tx_data_6 tx_data_5 tx_data_4 vdd_east0 vss_east0
  tx_data_3 tx_data_2 tx_data_1 tx_data_0 tx_spe tx_c1j1v1
  ds1_data_14 ds1_clk_14 ds1_data_15 ds1_clk_15 ds1_data_16 ds1_clk_16
}
set floorplan(pads_south) {
  ds1_data_17 ds1_clk_17 ds1_data_18 ds1_clk_18 ds1_data_19 ds1_clk_19
  ds1_data_20 ds1_clk_20 ds1_data_21 ds1_clk_21 vdd_south0 vss_south0
  ds1_data_22 ds1_clk_22 ds1_data_23 ds1_clk_23 ds1_data_24 ds1_clk_24
  ds1_data_25 ds1_clk_25 ds1_data_26 ds1_clk_26 iovdd_south iovss_south
}

# Scan
set scan(pairs) {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan(tie_high) {sg13g2_tiehi L_HI}
set scan(chains) 8
set scan(balance) 0.05
set scan(group_driver) {u_clock_stagger\.gen_group\\?\[(\d+)\\?\]\.u_mux}
set scan(enable_port) scan_en
set scan(enable_buffer) sg13g2_buf_4
set scan(enable_fanout) 8
set scan(in_pad) {u_pad_rx_data_%d}
set scan(out_pin) {u_core.u_tx_bus_if.u_scan_mux_%d A1}
set scan(sync_first_stage) {\.meta(\$|$)}

# Macros
set macros(halo) 40
set macros(edge_space) 45
set macros(min_band) 20
set macros(lane_master) RM_IHPSG13_2P_256x32_c2_bm_bist
set macros(store_master) RM_IHPSG13_2P_1024x32_c2_bm_bist

# Power grid
set pdn(ring_width) 10
set pdn(ring_spacing) 5
set pdn(ring_offset) 5
set pdn(mesh_width) 6
set pdn(mesh_pitch) 120
set pdn(rail_width) 0.44
# Straps from the north and south supply pads to the ring, and their clearance
set pdn(pad_strap_width) 20
set pdn(pad_strap_gap) 5
set pdn(sram_strap_width) 4
set pdn(sram_strap_pitch) 20

# Placement
set place(density) 0.62
set place(mouth_width) 60

# Keep Metal2 and Metal3 lighter in global routing, which eases pin access and
# shortens detailed routing in this kit
set place(layer_adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# Spare cells
# Islands of a fixed mix for a later metal-only change, each with its own tie cells
# and every input tied low, so that a spare flip-flop is held in reset with its
# clock still. An island's ties drive at most the kit's fanout limit of 8.
set spares(prefix) spare
set spares(mix) {
  sg13g2_nand2_2 2 sg13g2_nor2_2 2 sg13g2_inv_2 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 1
  sg13g2_mux2_1 1 sg13g2_xor2_1 1 sg13g2_buf_4 1 sg13g2_dfrbp_1 2
}
set spares(tie) {sg13g2_tielo L_LO}
set spares(tie_fanout) 8
set spares(island_rows) 2
set spares(islands) {54 60}
# Every register has an island within this Manhattan path around the macros
set spares(reach) 150
set spares(channel_sites) 3
# The plan measures paths on this grid, one step short of the reach, and the
# floorplan check on half of it
set spares(grid) 10
set spares(edge_space) 10
# The fewest islands that reach every register come from a set cover. Its effort
# is counted in the solver's deterministic time, so that a rerun gives the same islands.
set spares(solve_effort) 40
set spares(threads) 4

# Timing margins
set place(ocv) 0.05
set place(uncertainty) 0.3
set place(report_paths) 10

# Clock tree
# Buffers that the clock network may hold, and the few that the tree builder may use:
# at the slow corner a small buffer's stage costs up to twice a large one's, and
# the insertion delay has a limit of 3.5 ns
set cts(buffers) {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts(tree_buffers) {sg13g2_buf_8 sg13g2_buf_16}
set cts(root_buffer) sg13g2_buf_16
set cts(trunk_buffer) sg13g2_buf_16
# A 600 um Metal4 span adds about 30 ps to a large buffer's 0.12 ns stage
set cts(trunk_step) 600
set cts(stagger) {^u_core\.u_clock_stagger\.}
set cts(stagger_width) 36
set cts(clock_pad) u_pad_clk
set cts(bus_muxes) {u_core.u_test_ctrl.u_rx_clk_mux.u_cell u_core.u_test_ctrl.u_tx_clk_mux.u_cell}
set cts(macro_clock_pins) {A_CLK B_CLK A_BIST_CLK B_BIST_CLK}
# The kit's fanout limit of 8 binds clock nets too
set cts(cluster_size) 8
set cts(cluster_diameter) 60
set cts(max_skew) 0.3
set cts(trunk_sizes) {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4}
set cts(balance) 0.04

# Timing repair behind the clock tree
# Setup is repaired to 0.2 ns: on global routes the worst 200 endpoints of run r08
# read up to 0.155 ns kinder than sign-off, the capacitance that sign-off adds at
# the slow corner on long wires. Hold gets a margin, which the memories' inputs
# need at the fast corner.
set repair(setup_margin) 0.2
set repair(hold_margin) 0.15
set repair(hold_area_share) 0.08

# Routing
# Signals stay on Metal1 to Metal5; TopMetal1 and TopMetal2 carry the supplies
set route(min_layer) Metal1
set route(max_layer) Metal5
set route(diode) sg13g2_antennanp
set route(antenna_margin) 10
set route(drc_iterations) 64
set route(input_pad) sg13g2_IOPadIn
set route(hold_margin) 0.08
# Trunks and upper tree levels on the thick upper layers, for a shorter insertion delay
set route(clock_layers) Metal4-Metal5

# Repair on the routed design
# Extracted and scaled by corner as sign-off does, the worst 200 endpoints of run r08
# read at most 9 ps kinder than sign-off in setup and 12 ps in hold. The margins
# cover that, and hold keeps the 0.039 ns that sign-off gave r08 at the fast corner.
set eco(setup_margin) 0.03
set eco(hold_margin) 0.06

# Fill and final views
# Plain fill cells only: the decap cells break the kit's rule M1.b
set final(fillers) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
