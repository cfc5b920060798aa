# Slice pins, reserved M6 bands and scan flops

source $::env(FLOW_COMMON_DIR)/pins.tcl
source $::env(FLOW_COMMON_DIR)/bands.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_ux - $core_lx}]

# Find the height of the macro row, the tallest macro
set row_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set row_height [expr {max($row_height, [[$inst getMaster] getHeight] / double($dbu))}]
  }
}
set row_bottom [expr {$core_uy - $row_height}]

# Place line ports on the west edge below the macro row, egress below
# ingress so that the egress sits near the fabric edge. The outline leaves
# them one M4 track each, the halo under the row included.
set line_ports [concat [ports_in_order {egr_data* egr_valid egr_sof egr_err egr_credit}] \
  [ports_in_order {ing_data* ing_valid ing_ready ing_sof ing_frame}]]
place_edge_pins west M4 $line_ports [expr {$core_ly + 0.5}] [expr {$row_bottom - 0.5}]

# Place fabric ports on the south edge, west to east: egress data within
# about 120 um of the line edge for the ECC stage, read data and the read
# command around the clock at the centre, configuration and calendar east
# next to the connection memories. The scan ports go to the east end,
# which lies next to the column channel in both columns of the top, because
# the top feeds them from the spine's west end within one core cycle.
set read_data [ports_in_order {fab_rd_data* fab_rd_valid}]
set half [expr {[llength $read_data] / 2}]
set south [list \
  [ports_in_order {fab_egr_data* fab_egr_valid fab_egr_sof}]              0.01 0.21 \
  [ports_in_order {fab_credit fab_arr_* fab_clear_* fab_frame fab_swap fab_tdm_en}]   0.21 0.24 \
  [lrange $read_data 0 [expr {$half - 1}]]                               0.24 0.46 \
  [ports_in_order {clk_core rst_core_n fab_cmd_* test_mode scan_en}]     0.46 0.54 \
  [lrange $read_data $half end]                                          0.54 0.76 \
  [ports_in_order {fab_cfg_* fab_cal_entry*}]                            0.76 0.86 \
  [ports_in_order {scan_in* scan_out*}]                                  0.88 0.94 \
]
foreach {ports from to} $south {
  place_edge_pins south M5 $ports [expr {$core_lx + $from * $core_width}] [expr {$core_lx + $to * $core_width}]
}

# Check that every port has a place
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] == "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "floorplan: ports without a pin: [lrange $unplaced 0 9]"
}

# Keep the pin strips clear for the top
keep_pin_strips $block

# Block the top's share of M6 across the whole slice
set layer [[ord::get_db_tech] findLayer $::env(RESERVED_LAYER)]
set die [$block getDieArea]
set bands [reserved_bands $::env(RESERVED_LAYER) $::env(RESERVED_PERIOD) $::env(RESERVED_TRACKS)]
foreach band $bands {
  lassign $band low high
  odb::dbObstruction_create $block $layer [$die xMin] [expr {round($low * $dbu)}] \
    [$die xMax] [expr {round($high * $dbu)}]
}
puts [format "floorplan: %d bands of %d %s tracks in every %d reserved for the top" \
  [llength $bands] $::env(RESERVED_TRACKS) $::env(RESERVED_LAYER) $::env(RESERVED_PERIOD)]

source $::env(FLOW_COMMON_DIR)/scan_swap.tcl
