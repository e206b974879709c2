# Scan shift

# Tester clock
# The tester pulses clk high for 10 ns every 40 ns. The stagger gate is open in
# shift, so group g takes clk through g delay steps and no generated clock is needed.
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
# reset synchronizers.
set_case_analysis 1 [get_ports test_mode]
# Shift opens the stagger gate and turns every scan flip-flop to SCD.
set_case_analysis 1 [get_ports scan_en]
# Memory BIST is not requested during scan test.
set_case_analysis 0 [get_ports bist_en]
# The tester holds reset released through scan test. With the synchronizers
# bypassed, a free rst_n would leave the synchronizer outputs timed into every
# reset pin across the staggered groups.
set_case_analysis 1 [get_ports rst_n]

# Functional data pins
# Scan enable is high, so the scan flip-flops capture SCD and never D. Functional
# paths from one group to a later one would otherwise show hold misses of whole
# delay steps.
set_disable_timing -from CLK -to D [get_lib_cells {sg13g2_sdf*}]

# Clock gate enables
# The test enable holds every clock gate open in shift, so no gate samples GATE. An
# enable from an earlier group would otherwise show hold misses of whole delay
# steps, like the D pins above.
set_disable_timing -from CLK -to GATE [get_lib_cells {sg13g2_slgcp_1}]
# SCE is that test enable, held at 1 with test_mode and scan_en.
set_disable_timing -from CLK -to SCE [get_lib_cells {sg13g2_slgcp_1}]

# Board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Tester inputs
# Inputs change 30 ns after the rising edge.
set tester_inputs [delete_from_list [all_inputs] [get_ports clk]]
set_input_delay -clock clk -max 30.0 $tester_inputs
set_input_delay -clock clk -min 30.0 $tester_inputs

# Tester outputs
# Outputs are strobed 36 ns after the rising edge.
set_output_delay -clock clk -max 4.0 [all_outputs]
set_output_delay -clock clk -min 0.0 [all_outputs]
