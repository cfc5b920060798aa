# Liberty view of a level at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Check that no port has a driving cell, since write_timing_model would
# count it into every arc
write_sdc $::env(VIEW_SDC)
set file [open $::env(VIEW_SDC)]
set drivers [regexp -all -line {^set_driving_cell} [read $file]]
close $file
if {$drivers} {
  error "abstract: $drivers set_driving_cell lines in the constraints of the view"
}

# Time the routed level from its parasitics and its tree, the placed one
# from estimates with ideal clocks
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
regexp {^(\d+)} $::env(STAGE) -> stage
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# Leave the source latency to the level above
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(CELL) $::env(VIEW)
puts "abstract: $::env(VIEW) from $::env(STAGE), [llength $::env(LIB_FILES)] Liberty files"
