# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]
lassign $::env(SCAN_SWAP) plain scan

# Find or make the scan enable net
set enable_port [$block findBTerm $::env(SCAN_ENABLE)]
if {$enable_port == "NULL"} {
  error "scan_swap: no port $::env(SCAN_ENABLE)"
}
set enable_net [$enable_port getNet]
if {$enable_net == "NULL"} {
  set enable_net [odb::dbNet_create $block $::env(SCAN_ENABLE)]
  $enable_port connect $enable_net
}

# Replace each plain flop by its scan twin under the same name, with the
# same nets on the shared pins and the scan enable on SE. The scan input
# stays open until the chains are stitched after global placement.
set swapped 0
set others {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![string match "${plain}*" $master_name]} {
    set cell [get_lib_cells $master_name]
    if {[$master isSequential] && ![$master isBlock] && ![get_property $cell is_clock_gate]
        && ![string match "${scan}*" $master_name]} {
      lappend others "[$inst getName] ($master_name)"
    }
    continue
  }
  set twin [$db findMaster [regsub "^$plain" $master_name $scan]]
  if {$twin == "NULL"} {
    error "scan_swap: no scan twin for $master_name"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] != "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $enable_net
  incr swapped
}

puts "scan_swap: $swapped flops swapped from $plain to $scan, enable on $::env(SCAN_ENABLE)"
if {[llength $others]} {
  puts "scan_swap: warning: [llength $others] sequential cells left out of scan: [lrange $others 0 9]"
}
