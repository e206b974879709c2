# Scan enable switching

# Tester clock
# The tester pulses clk high for 10 ns every 40 ns and moves scan_en 30 ns after the
# rising edge, between a shift and a capture cycle either way.
create_clock -name clk -period 40.0 -waveform {0.0 10.0} [get_ports clk]

# Clock margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# Scan test mode selects the group clocks for the bus registers and bypasses the
# reset synchronizers. scan_en is left free, so that its change is timed into the
# scan enables of the flip-flops, the clock gates' test enables, the shift gate and
# the stagger multiplexers.
set_case_analysis 1 [get_ports test_mode]
# Memory BIST is not requested during scan test.
set_case_analysis 0 [get_ports bist_en]
# The tester holds reset released through scan test, as in shift and capture.
set_case_analysis 1 [get_ports rst_n]

# Group clocks
# The group multiplexers follow scan_en, and the timer would mix the straight and the
# delayed clock of a group in one path. Time the cycle with the edges staggered as in
# shift, or straight as in capture, as scan_clocking says; both are needed, since
# the edge before the change and the one after it are clocked differently.
if {![info exists scan_clocking] || [lsearch -exact {shift capture} $scan_clocking] < 0} {
  error "scan_clocking must be shift or capture"
}
set group_muxes [get_cells {u_core.u_clock_stagger.gen_group[*].u_mux.u_cell}]
if {$scan_clocking eq "shift"} {
  # Take every group through its delay line, as in shift.
  set_disable_timing -from A0 -to X $group_muxes
} else {
  # Take every group straight from clk, as in capture.
  set_disable_timing -from A1 -to X $group_muxes
}

# Stagger multiplexer selects
# A select must settle before the next clk edge reaches the multiplexer, and must not
# move before this cycle's delayed edge has passed it, or the group loses its shift
# edge. The select may cut the high phase of a late group short, which is harmless.
set group_selects {}
foreach mux $group_muxes {
  set name [get_full_name $mux]
  set_data_check -rise_from [get_pins $name/A0] -to [get_pins $name/S] -setup 0.0
  set_data_check -rise_from [get_pins $name/A1] -to [get_pins $name/S] -hold 0.0
  lappend group_selects [get_pins $name/S]
}
# A data check compares on the launching edge. Move setup to the next clk edge and
# hold back to the launching one, which is the clock period the select moves in.
set_multicycle_path 1 -setup -to $group_selects
set_multicycle_path -1 -hold -to $group_selects

# Functional data pins
# The D pins are timed in capture, and with the groups staggered they would show hold
# misses of whole delay steps from one group to a later one. scan_en reaches the scan
# enables (SCE), which stay timed, as do the chains (SCD).
set_disable_timing -from CLK -to D [get_lib_cells {sg13g2_sdf*}]

# Clock gate enables
# The functional enables are timed in capture, and are cut here like the D pins. The
# shift gate's enable is scan_en itself and stays timed, as does every gate's test
# enable (SCE).
set shift_gate [get_cells {u_core.u_clock_stagger.u_shift_gate.u_cell}]
set functional_gates [delete_from_list [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] $shift_gate]
set_disable_timing -from CLK -to GATE $functional_gates

# Board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Tester inputs
# Inputs, scan_en among them, change 30 ns after the rising edge.
set tester_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay -clock clk -max 30.0 $tester_inputs
set_input_delay -clock clk -min 30.0 $tester_inputs

# Tester outputs
# Outputs are strobed 36 ns after the rising edge.
set_output_delay -clock clk -max 4.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
