# Line output registers beside their pins

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc ::line_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "line_outputs: [$net getName] has no driver"
}

proc ::line_input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
}

proc ::line_is {inst property} {
  get_property [get_lib_cells */[[$inst getMaster] getName]] $property
}

# Return the loads on a net other than the given instance
proc ::line_other_loads {net known} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $known} {
      lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $loads
}

# Find each line output's register from its port, back through the port
# buffer and the inverter on the register's QN
set outputs {}
set shared {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set matched 0
  foreach pattern $::env(LINE_OUTPUT_PORTS) {
    incr matched [string match $pattern $name]
  }
  if {[$bterm getIoType] != "OUTPUT" || !$matched} {
    continue
  }
  set box [$bterm getBBox]
  if {[$box xMax] > [[$block getCoreArea] xMin]} {
    error "line_outputs: $name is not on the west edge"
  }
  set port_net [$bterm getNet]
  set buffer ""
  set inverter [[::line_driver $port_net] getInst]
  if {[::line_is $inverter is_buffer]} {
    set buffer $inverter
    set inverter [[::line_driver [::line_input_net $buffer]] getInst]
  }
  if {![::line_is $inverter is_inverter]} {
    error "line_outputs: $name is driven by [$inverter getName], not by a register's inverter"
  }
  set qn_net [::line_input_net $inverter]
  set register [[::line_driver $qn_net] getInst]
  if {![[$register getMaster] isSequential] || [[[::line_driver $qn_net] getMTerm] getName] != "QN"} {
    error "line_outputs: $name comes from [$register getName], not from a flop's QN"
  }

  # Take out the port buffer, so that the inverter drives the port. A
  # register that also feeds logic keeps it, so that the port is not loaded
  # with that logic.
  set inner_net [[$inverter getFirstOutput] getNet]
  set logic [concat [::line_other_loads $qn_net $inverter] [::line_other_loads $inner_net $buffer]]
  if {[llength $logic]} {
    lappend shared $name
    puts "line_outputs: [$register getName] drives $name and also [join $logic {, }], so its port buffer stays"
  } elseif {$buffer ne ""} {
    odb::dbInst_destroy $buffer
    [$inverter getFirstOutput] disconnect
    [$inverter getFirstOutput] connect $port_net
    odb::dbNet_destroy $inner_net
    set buffer ""
  }
  lappend outputs [list $name [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
    $register $inverter $buffer]
}
if {![llength $outputs]} {
  error "line_outputs: no output port matches $::env(LINE_OUTPUT_PORTS)"
}

# Swap every register to the scan flop of the settings, and leave room in
# front of it for the widest driver of the list
set register_master [$db findMaster $::env(LINE_OUTPUT_REGISTER)]
foreach output $outputs {
  [lindex $output 3] swapMaster $register_master
}
set driver_width 0
foreach cell $::env(LINE_OUTPUT_DRIVERS) {
  set driver_width [expr {max($driver_width, [[$db findMaster $cell] getWidth])}]
}

# Take the rows that start on the west edge, and the fixed cells in them
set edge_x [[$block getCoreArea] xMin]
set rows {}
set fill [dict create]
foreach row [$block getRows] {
  if {[[$row getBBox] xMin] == $edge_x} {
    lappend rows $row
    dict set fill $row $edge_x
  }
}
set fixed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER} && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Pack each register with its driver (and port buffer) in the row nearest
# its pin, from the west edge inwards, driver first. The pins are taken in
# order up the edge, so that the lower pins of a row get the nearer places.
set distances {}
foreach output [lsort -integer -index 2 $outputs] {
  lassign $output name pin_x pin_y register inverter buffer
  set row [lindex [lsort -integer -index 1 [lmap row $rows {
    set box [$row getBBox]
    list $row [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  }]] 0 0]
  set group [concat $buffer $inverter $register]
  set widths [lmap inst $group {expr {$inst eq $inverter ? $driver_width : [[$inst getMaster] getWidth]}}]
  set width [tcl::mathop::+ {*}$widths]

  # Step past the fixed cells, on the row's sites
  set site [$row getSpacing]
  set origin [lindex [$row getOrigin] 0]
  set x [dict get $fill $row]
  set y [[$row getBBox] yMin]
  if {[dict exists $fixed $y]} {
    foreach span [lsort -integer -index 0 [dict get $fixed $y]] {
      lassign $span x0 x1
      if {$x < $x1 && $x + $width > $x0} {
        set x [expr {$origin + (($x1 - $origin + $site - 1) / $site) * $site}]
      }
    }
  }
  if {$x + $width > [[$row getBBox] xMax]} {
    error "line_outputs: no room in the row of $name"
  }
  dict set fill $row [expr {$x + $width}]

  foreach inst $group step $widths {
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    incr x $step
  }
  set box [$register getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x)}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
  lappend distances [expr {($dx + $dy) / double($dbu)}]
}
set distances [lsort -real $distances]
puts [format "line_outputs: %d registers beside their pins, %.1f to %.1f um from them (median %.1f)" \
  [llength $outputs] [lindex $distances 0] [lindex $distances end] [lindex $distances [expr {[llength $distances] / 2}]]]

# Size each driver to the inverter of the list with the most slack at its
# port, which counts the port's load from the constraints and the wire to the
# pin. Keep it from later repair, and from the port buffering before the
# clock tree, which would put a buffer after it.
estimate_parasitics -placement
set sizes [dict create]
foreach output $outputs {
  lassign $output name pin_x pin_y register inverter buffer
  if {$buffer ne ""} {
    continue
  }
  set best {}
  foreach cell $::env(LINE_OUTPUT_DRIVERS) {
    $inverter swapMaster [$db findMaster $cell]
    set slack [get_property [find_timing_paths -to [get_ports $name] -path_delay max] slack]
    if {$best eq {} || $slack > [lindex $best 1]} {
      set best [list $cell $slack]
    }
  }
  $inverter swapMaster [$db findMaster [lindex $best 0]]
  $inverter setDoNotTouch 1
  dict incr sizes [lindex $best 0]
}
puts "line_outputs: drivers [join [lmap {cell count} $sizes {format {%d %s} $count $cell}] {, }]"
if {[llength $shared]} {
  puts "line_outputs: [llength $shared] registers also feed logic inside the slice ([join $shared {, }])"
}

# Stitch the chains through the registers where they now stand
source $::env(FLOW_COMMON_DIR)/scan_stitch.tcl

# Give each register's step in its chain a buffer of its own, and keep the
# net from the register to its driver from repair. Left free, hold repair
# put a buffer ahead of seven drivers, up to 18 ps at the fast corner, on
# ports that met hold by 12 ps and more without it. Hold cells for the
# chain now go after the new buffer. The routed repair keeps these nets by
# their name (ROUTE_KEEP_NETS).
set kept 0
foreach output $outputs {
  lassign $output name pin_x pin_y register inverter buffer
  if {$buffer ne ""} {
    continue
  }
  set net [[$register findITerm QN] getNet]
  $net rename "line_output_[string map {[ _ ] {}} $name]"
  set scan_loads [get_ports -quiet -of_objects [get_nets [$net getName]]]
  foreach pin [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] {
    if {[get_full_name [get_cells -of_objects $pin]] ne [$inverter getName]} {
      lappend scan_loads $pin
    }
  }
  if {[llength $scan_loads]} {
    set box [$register getBBox]
    insert_buffer -buffer_cell $::env(LINE_OUTPUT_SCAN_BUFFER) -load_pins $scan_loads \
      -location [list [expr {[$box xMax] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]] \
      -buffer_name line_scan_buffer -net_name line_scan_net
  }
  $net setDoNotTouch 1
  incr kept
}
puts "line_outputs: $kept register outputs kept from repair, with their chain steps buffered"
