# Constraints on the extracted wires for the final report

# The written constraints count the port delays from the register that was
# nearest the mean clock arrival when the tree was built. Sign-off picks it
# on the extracted wires, one corner at a time: the final report counted the
# top's line outputs from another register and read them 10 ps short (-6.6
# ps against +3.7 ps). Read each corner's extracted wires, then source the
# constraints again.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
set final_spef $::env(RESULTS_DIR)/6_final_report.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $final_spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $final_spef
}
source $::env(LAYOUT_SDC)
file delete $final_spef
