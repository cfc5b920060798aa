# Port buffers in the edge strips

set block [ord::get_db_block]
set halo [ord::microns_to_dbu $::env(SLICE_HALO)]
set die [$block getDieArea]

# Buffer every port here rather than in the stock step, so that each buffer
# can join the strip beside its slice before global placement. Left free, the
# placer starts them at the die's centre and many stop on their way across a
# slice, where legalization then throws them into the column channel.
set existing [dict create]
foreach inst [$block getInsts] {
  dict set existing [$inst getName] 1
}
set_dont_use $::env(DONT_USE_CELLS)
buffer_ports -inputs -buffer_cell $::env(PORT_INPUT_BUFFER)
buffer_ports -outputs -buffer_cell $::env(PORT_OUTPUT_BUFFER)

# Find the slices by name
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getType] eq "BLOCK" &&
       [regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> k] } {
    dict set slices $k $inst
  }
}

# Sort the new buffers by the slice whose line port they serve
set members {}
set others {}
set kept {}
foreach inst [$block getInsts] {
  if { [dict exists $existing [$inst getName]] } {
    continue
  }
  set port ""
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" && [llength [$net getBTerms]] > 0 } {
      set port [[lindex [$net getBTerms] 0] getName]
    }
  }
  if { [regexp {^(ing|egr)(\d+)_} $port -> side k] && [dict exists $slices $k] } {
    dict lappend members $k $inst
  } else {
    lappend others $inst
    if { [string match ahb_* $port] || [string match rst_* $port] } {
      lappend kept $inst
    }
  }
}

# Spare the AHB and reset port buffers from the flow's buffer removal too,
# which otherwise leaves those inputs meeting logic directly
if { [llength $kept] > 0 } {
  set_dont_touch [lmap inst $kept { $inst getName }]
}

# Keep each slice's buffers in the strip between its line edge and the die edge
dict for {k insts} $members {
  set box [[dict get $slices $k] getBBox]
  if { [$box xMin] - [$die xMin] < [$die xMax] - [$box xMax] } {
    set x0 [$die xMin]
    set x1 [expr { [$box xMin] - $halo }]
  } else {
    set x0 [expr { [$box xMax] + $halo }]
    set x1 [$die xMax]
  }
  set region [odb::dbRegion_create $block "line_strip_$k"]
  odb::dbBox_create $region $x0 [$box yMin] $x1 [$box yMax]
  set group [odb::dbGroup_create $region "line_buffers_$k"]
  foreach inst $insts {
    $group addInst $inst
  }

  # Spare them from the flow's buffer removal ahead of timing-driven placement
  set_dont_touch [lmap inst $insts { $inst getName }]
}
puts "port_buffers: [dict size $members] strips of line port buffers, [llength $others] other port buffers"

source [file join [file dirname [info script]] repeaters.tcl]
