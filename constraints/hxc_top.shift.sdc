# hxc_top scan shift mode

source /opt/signoff/sdc.tcl

# Shift clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
create_clock -name clk_ahb -period 10000 [get_ports clk_ahb]
set_clock_uncertainty -setup 22 [get_clocks clk_ahb]
set_clock_uncertainty -hold 8 [get_clocks clk_ahb]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Shift the chains with every clock gate open in test mode.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Keep both resets released while the chains shift, because test mode passes
# them straight to the registers past their synchronizers.
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_ahb_n]

# Port groups
set line_inputs [get_ports -filter "direction == input" {ing* egr*}]
set line_outputs [get_ports -filter "direction == output" {ing* egr*}]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Drivers
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ahb}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $line_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $ahb_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $scan_inputs

# Loads
set_load 4 $line_outputs
set_load 10 $ahb_outputs
set_load 4 $scan_outputs

# Line ports of every slice
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 330 $line_inputs
set_input_delay {*}$core -min 0 $line_inputs
set_output_delay {*}$core -max 330 $line_outputs
set_output_delay {*}$core -min 0 $line_outputs

# AHB-Lite slave
set ahb [at_mean_arrival clk_ahb]
set_input_delay {*}$ahb -max 1100 $ahb_inputs
set_input_delay {*}$ahb -min 0 $ahb_inputs
set_output_delay {*}$ahb -max 1100 $ahb_outputs
set_output_delay {*}$ahb -min 0 $ahb_outputs

# Scan chains, against both clocks because the spine has chains of each
set_input_delay {*}$core -max 350 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_input_delay {*}$ahb -max 350 -add_delay $scan_inputs
set_input_delay {*}$ahb -min 0 -add_delay $scan_inputs
set_output_delay {*}$core -max 350 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
set_output_delay {*}$ahb -max 350 -add_delay $scan_outputs
set_output_delay {*}$ahb -min 0 -add_delay $scan_outputs

# Bound the paths between the two clocks at one shift period, with no hold
# check. Each chain stays within one clock, and the data pins of the functional
# crossings are deselected while scan_en is high, so only a chain's own clock
# times its registers and ports here.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]
