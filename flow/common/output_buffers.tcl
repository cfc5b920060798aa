# Buffers at output ports that meet logic

# Estimate clock wires on the layer that the tree takes, where the level
# names one. The platform's default is about three times M5's resistance.
if {[info exists ::env(CLOCK_WIRE_LAYER)]} {
  set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)
}

# Put a buffer before each output port whose net also feeds logic, or whose
# driver is no buffer. The scan chains are stitched after the ports were
# buffered, so each chain's last flop drives its scan output directly. A
# driver kept from repair, such as a slice's line output inverter, is sized
# for its port already and drives it alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] != "OUTPUT" || $net == "NULL" || [$net getSigType] != "SIGNAL"} {
    continue
  }
  set buffered 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set buffered [expr {[string match BUF* [[$driver getMaster] getName]] || [$driver isDoNotTouch]}]
    } else {
      incr loads
    }
  }
  if {$buffered && $loads == 0} {
    continue
  }

  # Release a net that is kept without repeaters while its port is buffered
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -buffer_cell $::env(PORT_OUTPUT_BUFFER) -load_pins [get_ports [$bterm getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name output_buffer -net_name output_net
  $net setDoNotTouch $kept
  incr count
}
puts "output_buffers: $count output ports buffered"
