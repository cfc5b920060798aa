# Setup repair after detailed placement

# Repair here rather than only after the tree, so that the placed timing
# shows the paths that need a new pipeline stage, not those that sizing mends.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing -setup -repair_tns $::env(TNS_END_PERCENT)
detailed_placement
check_placement
estimate_parasitics -placement
report_worst_slack -max -digits 1
