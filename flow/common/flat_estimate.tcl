# Top netlist and parasitics before the final stage

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# Give M8 and M9 the extraction rules' resistance, which the platform leaves
# at zero
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Give every top net its parasitics up to the slices' pins: extracted from
# detailed routes with the rules of the final stage, else estimated from
# the global routes or the placement
set source $::env(ESTIMATE)
if {$source eq "extraction"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
  write_spef $::env(SPEF)
} else {
  estimate_parasitics -$source -spef_file $::env(SPEF)
}
puts "flat_estimate: $::env(SPEF) from $::env(ODB), by $source"

# Leave out the cells without logic, as the final netlist does
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(NETLIST)
puts "flat_estimate: $::env(NETLIST)"
