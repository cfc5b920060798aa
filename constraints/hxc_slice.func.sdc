# hxc_slice functional mode

source /opt/signoff/sdc.tcl

# Read the flow's switches. Both are set to write the timing views: scan_en
# and test_mode stay free so that the views keep the scan arcs, and the drivers
# stay out because write_timing_model would add them to every arc.
set scan_free [expr {[info exists ::env(HXC_SCAN_FREE)] && $::env(HXC_SCAN_FREE)}]
set timing_views [expr {[info exists ::env(HXC_TIMING_VIEWS)] && $::env(HXC_TIMING_VIEWS)}]

# Core clock
create_clock -name clk_core -period 740 [get_ports clk_core]
set_clock_uncertainty -setup 22 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have one typical view for every corner, so they take 10% each way.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Scan controls
if {!$scan_free} {
    # Hold scan_en and test_mode at their functional value. The flow sets
    # HXC_SCAN_FREE to leave them free, so that shift paths get hold repair.
    set_case_analysis 0 [get_ports scan_en]
    set_case_analysis 0 [get_ports test_mode]
}

# Port groups
set line_inputs [get_ports -filter "direction == input" {ing_* egr_*}]
set line_outputs [get_ports -filter "direction == output" {ing_* egr_*}]
set fabric_inputs [get_ports -filter "direction == input" {fab_* rst_core_n}]
set fabric_outputs [get_ports -filter "direction == output" fab_*]
set scan_inputs [get_ports scan_in*]
set scan_outputs [get_ports scan_out*]

# Drivers, left out for the timing views
if {!$timing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk_core]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y $line_inputs
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $fabric_inputs
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {scan_in* scan_en test_mode}]
}

# Loads of the port buffer and of 200 um of M7 to a station
set_load 4 $line_outputs
set_load 30 $fabric_outputs
set_load 4 $scan_outputs

# Line edge, 330 ps outside and 30 ps for the top's port buffer, which
# takes 23 ps at the slow corner against the 20 ps first planned
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 360 $line_inputs
set_input_delay {*}$core -min 0 $line_inputs

# ing_valid enables the port's clock gate and feeds port_valid, and the
# top's timing has no room on it at either end: its port-path registers are
# clocked about 30 ps before this slice's at FF and about 75 ps after them at
# SS (top flow run 21: hold -1.8 ps at FF on ing6_valid, setup +2.1 ps at SS
# on the gate). Ask 30 ps more hold of the port here than the budget, and
# take its data up to 87 ps later. The slice then pads the register branch
# for hold only as far as its setup allows, and speeds the gate's branch, so
# that both arcs of the timing view move in the top's favour. Both bounds
# are stricter than the budget's 0 and 360.
set_input_delay {*}$core -min -30 [get_ports ing_valid]
set_input_delay {*}$core -max 447 [get_ports ing_valid]
set_output_delay {*}$core -max 360 $line_outputs
set_output_delay {*}$core -min 0 $line_outputs

# Fabric edge and the reset from the spine's stations
set_input_delay {*}$core -max 400 $fabric_inputs
set_input_delay {*}$core -min 0 $fabric_inputs
set_output_delay {*}$core -max 400 $fabric_outputs
set_output_delay {*}$core -min 0 $fabric_outputs

# Scan ports
# The layout's variant gives the scan inputs only their hold checks at speed,
# as for scan_en, since their setup belongs to the shift mode
set scan_input_max [expr {$scan_free ? 0 : 350}]
set_input_delay {*}$core -max $scan_input_max $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 350 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
if {$scan_free} {
    # Give the layout only their hold checks at speed. Their setup belongs
    # to the shift mode (10 ns), and a 740 ps budget would have repair chase
    # the scan enable tree.
    set_input_delay {*}$core -max 0 [get_ports {scan_en test_mode}]
    set_input_delay {*}$core -min 0 [get_ports {scan_en test_mode}]
}
