# Placed timing and utilization

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# Report the worst paths at the slow corner
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_wns -digits 1
report_tns -digits 1

# Count cells and utilization: standard cells with taps and buffers, and
# macros, over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set registers 0
set taps 0
set flavors {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  incr cells
  dict incr flavors [lindex [split [$master getName] _] end]
  if {[$master getType] == "CORE_WELLTAP"} {
    incr taps
  } elseif {[regexp {^(SDF|DFF)} [$master getName]]} {
    incr registers
  }
}
puts [format "report: %d cells (%d registers, %d taps), %.0f um2, macros %.0f um2, core %.0f um2" \
  $cells $registers $taps $cell_area $macro_area $core_area]
puts [format "report: utilization %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts "report: cells by threshold flavor: [join [lmap {flavor count} $flavors {format "%s %.1f%%" $flavor [expr {100.0 * $count / $cells}]}] {, }]"

# Stop on an illegal macro or an unconnected supply
source [file join [file dirname [info script]] check_layout.tcl]
