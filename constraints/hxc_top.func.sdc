# hxc_top functional mode

source /opt/signoff/sdc.tcl

# Read the flow's switches
set scan_free [expr {[info exists ::env(HXC_SCAN_FREE)] && $::env(HXC_SCAN_FREE)}]
set timing_views [expr {[info exists ::env(HXC_TIMING_VIEWS)] && $::env(HXC_TIMING_VIEWS)}]

# Core clock
create_clock -name clk_core -period 740 [get_ports clk_core]
set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# AHB clock
create_clock -name clk_ahb -period 2000 [get_ports clk_ahb]
set_clock_uncertainty -setup 22 [get_clocks clk_ahb]
set_clock_uncertainty -hold 8 [get_clocks clk_ahb]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Scan controls
if {!$scan_free} {
    # Hold scan_en and test_mode at their functional value. The flow sets
    # HXC_SCAN_FREE to leave them free, so that shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Port groups
set line_inputs [get_ports -filter "direction == input" {ing* egr*}]
set line_outputs [get_ports -filter "direction == output" {ing* egr*}]
set ahb_inputs [get_ports -filter "direction == input" ahb_*]
set ahb_outputs [get_ports -filter "direction == output" ahb_*]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Drivers
if {!$timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk_core clk_ahb}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $line_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $ahb_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {rst_core_n rst_ahb_n}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_in* scan_en test_mode}]
}

# Loads
set_load 4 $line_outputs
set_load 10 $ahb_outputs
set_load 4 $scan_outputs

# Line ports of every slice, with the framers abutting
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

# Scan ports, against both clocks because the spine has chains of each. The
# scan inputs get 200 ps outside: 64 of them cross the spine to the slices,
# which keep their own 350 ps input budget. The layout's variant gives them
# only their hold checks at speed, as for scan_en, since their setup belongs
# to the shift mode.
set scan_input_max [expr {$scan_free ? 0 : 200}]
set_input_delay {*}$core -max $scan_input_max $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_input_delay {*}$ahb -max $scan_input_max -add_delay $scan_inputs
set_input_delay {*}$ahb -min 0 -add_delay $scan_inputs
set_output_delay {*}$core -max 350 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs

# Cut the scan inputs within each clock in this mode. Each reaches exactly
# one scan flop's SI pin, through buffers only (the scan shift check traces
# every chain and fails on a fork), and scan_en, held at 0 here, deselects
# SI. The shift mode times them. Between the clocks, where every chain stays
# within one clock, they keep a bound of one shift period.
if {!$scan_free} {
    set_false_path -from [get_clocks clk_core] -through $scan_inputs -to [get_clocks clk_core]
    set_false_path -from [get_clocks clk_ahb] -through $scan_inputs -to [get_clocks clk_ahb]
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_ahb] -through $scan_inputs -to [get_clocks clk_core]
    set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk_core] -through $scan_inputs -to [get_clocks clk_ahb]
}

if {$scan_free} {
    # Give the layout only their hold checks at speed. Their setup belongs
    # to the shift mode (10 ns), and a 740 ps budget would have repair chase
    # the scan enable tree.
    set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
    set_false_path -setup -from [get_ports {scan_en test_mode scan_in*}]
}

# Cut the core chains' scan outputs here. They carry the chains only while
# scan_en is high, which the shift mode times. The AHB chain's output keeps the
# handshake's bound below, since a false path between the clocks would remove
# it.
set_false_path -from [get_clocks clk_core] -to $scan_outputs

# Bound the AHB handshake at one core period, with no hold check. The address,
# data and direction (AHB side) and the read data (core side) are loaded on the
# edge that raises the request or the acknowledge, and hold until the handshake
# ends. The receiving side takes them only after its two-flop synchronizer, at
# least two of its own periods after that edge. So with every crossing path
# under 740 ps, the held words settle at least one core period before they are
# taken.
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_max_delay 740 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ahb]
set_false_path -hold -from [get_clocks clk_ahb] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ahb]

# Bound each asynchronous reset at one period of the clock that synchronizes
# it, with no hold check. It clears both stages of its synchronizer without a
# clock, and they retime the release, so no budget against the clock applies.
# The bound keeps the release within one cycle at both stages.
set_max_delay 740 -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rst_ahb_n]
set_false_path -hold -from [get_ports rst_ahb_n]
