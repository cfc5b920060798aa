# Scan stitching around the kept fabric nets
source [file join [file dirname [info script]] stations.tcl]

# Free the kept nets while the chains are stitched, because a chain may pass
# through a station flop whose output net is kept, then keep them again
set block [ord::get_db_block]
set kept {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] } {
    lappend kept [$net getName]
    $net setDoNotTouch 0
  }
}

source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl

foreach name $kept {
  set net [$block findNet $name]
  if { $net ne "NULL" } {
    $net setDoNotTouch 1
  }
}
puts "stitch: [llength $kept] fabric nets kept without repeaters"
