# BIST mode switching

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
# bist_mode is left free, so that its change is timed into the macros' BIST enables
# and the transmit pin multiplexers.

# Macro BIST enables
# The macros' timing views give A_BIST_EN and B_BIST_EN no check, though each selects
# the clock and the controls of its port. Hold them to the widest setup and hold of
# the controls they select (0.85 and 1.38 ns at the slow corner), rounded up.
set bist_enables [get_pins -hierarchical {u_core.*.u_macro/A_BIST_EN u_core.*.u_macro/B_BIST_EN}]
foreach pin $bist_enables {
  set clock_pin [get_pins [regsub {/([AB])_BIST_EN$} [get_full_name $pin] {/\1_CLK}]]
  set_data_check -rise_from $clock_pin -to $pin -setup 1.0
  set_data_check -rise_from $clock_pin -to $pin -hold 1.5
}
# bist_mode reaches the BIST enables in two core periods. The assertion
# bist_switch_idle in both memory wrappers holds every port of a macro idle on the
# clock edge that moves bist_mode and on the next one (Interface, section Memory
# BIST). The BIST sequencer makes it so: it raises bist_stall three cycles before it
# sets bist_mode, and clears bist_mode two cycles after the engines are done, with
# bist_stall still high. A data check compares on the launching edge, so setup moves
# two edges on, and hold moves to the edge before the change, since the launching
# edge finds the ports idle too.
set bist_mode_register [get_cells -hierarchical {u_core.u_mbist_ctrl.bist_mode*}]
set_multicycle_path 2 -setup -from $bist_mode_register -to $bist_enables
set_multicycle_path 1 -hold -from $bist_mode_register -to $bist_enables
# Nothing keeps the tester from reading the transmit pins on the first clk edge after
# bist_mode moves, so its path through the pin multiplexers stays single-cycle, held
# to the status outputs' budget below.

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
