# Memory BIST

# Core clock
# All four group clocks come from this one through the stagger multiplexers,
# which pass clk straight through outside scan shift.
create_clock -name clk -period 10.0 [get_ports clk]

# Bus clocks
create_clock -name rx_clk -period 154.32 [get_ports rx_clk]
create_clock -name tx_clk -period 154.32 [get_ports tx_clk]

# Clock margins
set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Mode pins
# Scan test is off during BIST.
set_case_analysis 0 [get_ports test_mode]
# No scan shift during BIST.
set_case_analysis 0 [get_ports scan_en]
# The BIST sequencer holds bist_mode high through the run, so the transmit pins show
# the status register and the macros listen on their BIST ports.
set_case_analysis 1 [get_pins -hierarchical {u_core.u_mbist_ctrl.bist_mode*/Q}]

# Bus clock multiplexers
# test_mode is low, so the bus registers take rx_clk and tx_clk. The timer's clock
# network passes over case analysis, so cut the group clock inputs by name too, or
# the bus registers count as clocked by clk as well.
set_disable_timing -from A1 -to X [get_cells {u_core.u_test_ctrl.u_rx_clk_mux.u_cell u_core.u_test_ctrl.u_tx_clk_mux.u_cell}]

# Scan data pins
# Scan enable is low, so the scan flip-flops capture D and never SCD. The check on
# SCD would otherwise time the chain heads from the receive pins as a crossing.
set_disable_timing -from CLK -to SCD [get_lib_cells {sg13g2_sdf*}]

# Board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

# Receive bus
set rx_inputs [get_ports {rx_data[*] rx_spe rx_c1j1v1}]
set_input_delay -clock rx_clk -max 70.0 $rx_inputs
set_input_delay -clock rx_clk -min 2.0 $rx_inputs

# BIST status on the transmit pins
# The status register runs on clk and is read one core period later.
set status_outputs [get_ports {tx_data[*] tx_spe tx_c1j1v1}]
set_output_delay -clock clk -max 0.0 $status_outputs
set_output_delay -clock clk -min 0.0 $status_outputs

# DS1 pairs
# 12 ns clock to output in the 10 ns period
set ds1_outputs [get_ports {ds1_data[*] ds1_clk[*]}]
set_output_delay -clock clk -max -2.0 $ds1_outputs
set_output_delay -clock clk -min 0.0 $ds1_outputs

# Static mode pins
set mode_inputs [get_ports {test_mode scan_en}]
set_input_delay -clock clk -max 5.0 $mode_inputs
set_input_delay -clock clk -min 0.0 $mode_inputs

# Asynchronous pins
# The reset pin asserts at once and is released through a synchronizer in each
# domain. The BIST request has no case analysis here, since its edges start and
# stop the run through a synchronizer. Bound the spread of both to one core period,
# so that each synchronizer sees one change at a time. The bound covers every path
# from these pins, so their delay against clk is nominal.
set async_inputs [get_ports {rst_n bist_en}]
set_input_delay -clock clk 0.0 $async_inputs
set_max_delay 10.0 -ignore_clock_latency -from $async_inputs
# An asynchronous pin has no clock edge to hold against.
set_false_path -hold -from $async_inputs

# Receive FIFO crossings
# Bound the write pointer, the receive reset state and the words behind them to one
# core period, as the Gray pointers need.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks clk]
# The receive and core clocks have no phase relation to hold against.
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks clk]
# Bound the read pointer and the core reset state into the receive domain to one
# core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rx_clk]
# The core and receive clocks have no phase relation to hold against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks rx_clk]

# Transmit FIFO crossings
# Bound the write pointer, the FIFO words and the core reset state into the transmit
# domain to one core period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tx_clk]
# The core and transmit clocks have no phase relation to hold against.
set_false_path -hold -from [get_clocks clk] -to [get_clocks tx_clk]
# Bound the read pointer and the transmit reset state into the core to one core
# period.
set_max_delay 10.0 -ignore_clock_latency -from [get_clocks tx_clk] -to [get_clocks clk]
# The transmit and core clocks have no phase relation to hold against.
set_false_path -hold -from [get_clocks tx_clk] -to [get_clocks clk]
