# Supply layer resistance for the final report

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# at zero, so that the report's supply drop analysis can run (PSM-0021)
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Time from the register that sign-off counts the ports from
source [file join [file dirname [info script]] .. common final_constraints.tcl]
