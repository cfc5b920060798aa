# Timing repair on the built tree

# Read the constraints again, so that the port budgets count from the mean
# clock arrival at the registers
set ::clock_tree_built 1
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}
estimate_parasitics -placement
report_clock_skew -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair setup and hold, then legalize the new cells
if {[info exists ::env(REPAIR_SETTINGS_TCL)]} {
  source $::env(REPAIR_SETTINGS_TCL)
}
repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
