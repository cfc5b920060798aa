# Read one hand-off view back

set kind $::env(VIEW_KIND)
set cell $::env(CELL)
puts "view: reading $kind $::env(VIEW)"

# Abstract in the router's reader
if {$kind eq "lef"} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(VIEW)
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    puts "view: macro none"
    exit 0
  }
  set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
  puts "view: macro $cell [$master getType] [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]"
  foreach term [$master getMTerms] {
    set shapes 0
    foreach pin [$term getMPins] {
      incr shapes [llength [$pin getGeometry]]
    }
    puts "view: pin [$term getName] [$term getIoType] [$term getSigType] $shapes"
  }
  puts "view: obstructions [llength [$master getObstructions]]"
  exit 0
}

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
puts "view: linking $::env(DESIGN)"
link_design $::env(DESIGN)
puts "view: linked [llength [get_cells *]] instances"

# Liberty view under the netlist that instantiates it
if {$kind eq "liberty"} {
  set instances [get_cells -filter "ref_name == $cell" *]
  foreach instance $instances {
    set library_cell [get_property $instance liberty_cell]
    set name [expr {$library_cell eq "" ? "none" : [get_full_name $library_cell]}]
    puts "view: instance [get_full_name $instance] $name"
  }
  if {![llength $instances]} {
    exit 0
  }

  # Count the arcs at each pin of the first instance
  set instance [lindex $instances 0]
  set prefix "[get_full_name $instance]/"
  set arcs [dict create]
  foreach pin [get_pins -of_objects $instance] {
    dict set arcs [string range [get_full_name $pin] [string length $prefix] end] 0
  }
  set edges [get_timing_edges -of_objects $instance]
  foreach edge $edges {
    foreach end {from_pin to_pin} {
      set name [get_full_name [get_property $edge $end]]
      dict incr arcs [string range $name [string length $prefix] end]
    }
  }
  puts "view: arcs [llength $edges]"
  dict for {pin count} $arcs {
    set direction [get_property [get_pins $prefix$pin] direction]
    puts "view: pin $pin $direction $count"
  }
  exit 0
}

# Parasitics under the level's netlist
if {$kind eq "spef"} {
  read_spef $::env(VIEW)
  puts "view: read"
  puts "view: nets [llength [get_nets *]]"
  with_output_to_variable report {report_parasitic_annotation -report_unannotated}
  regexp {Found (\d+) unannotated drivers} $report -> unannotated
  regexp {Found (\d+) partially unannotated drivers} $report -> partial
  puts "view: unannotated $unannotated partial $partial"

  # Count the loads behind each driver without parasitics. A driver
  # whose net has no other pin, such as a full adder's spare CON, has no
  # wire to annotate.
  foreach line [split $report "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> driver]} {
      continue
    }
    set port [get_ports -quiet $driver]
    if {[llength $port]} {
      set net [get_nets -of_objects $port]
    } else {
      set net [get_nets -of_objects [get_pins $driver]]
    }
    set ends [expr {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]]}]
    puts "view: driver $driver [expr {$ends - 1}]"
  }
  exit 0
}

# Constraints of one mode under the level's netlist
if {$kind eq "sdc"} {
  read_sdc $::env(VIEW)
  puts "view: read"
  puts "view: clocks [llength [all_clocks]]"
  with_output_to_variable report {check_setup -verbose}
  foreach line [split $report "\n"] {
    if {[string trim $line] ne ""} {
      puts "view: setup $line"
    }
  }
  exit 0
}

error "view: no reader for $kind"
