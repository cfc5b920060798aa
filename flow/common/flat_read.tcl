# Design for flat timing

proc stop {message} {
  puts "load: FAILED, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc owner {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  expr {[llength $cell] ? [get_full_name $cell] : ""}
}

# Pins one wire away: the loads of a driver, or the driver of a load. The
# walk also takes arcs of the pin's own cell (CON to SN of a full adder),
# which are dropped. The owner is read off the walk's own copy of the pin,
# since get_cells of a port gives the cells on its net.
proc wire_neighbours {pin direction} {
  set name [get_full_name $pin]
  if {$direction eq "forward"} {
    set walk [get_fanout -from $pin -pin_levels 1 -trace_arcs all]
  } else {
    set walk [get_fanin -to $pin -pin_levels 1 -trace_arcs all]
  }
  set cell ""
  foreach other $walk {
    if {[get_full_name $other] eq $name} {
      set cell [owner $other]
    }
  }
  set found {}
  foreach other $walk {
    if {[get_full_name $other] eq $name} {
      continue
    }
    if {$cell ne "" && [owner $other] eq $cell} {
      continue
    }
    lappend found $other
  }
  return $found
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$name: no file $path, or an empty one"
  }
  return $path
}

# Check the inputs. The top reads its netlist and parasitics, and every slice
# instance the slice's own.
set level [setting FLAT_LEVEL]
if {$level ni {hxc_top hxc_slice}} {
  stop "FLAT_LEVEL $level is neither hxc_top nor hxc_slice"
}
set corner [string toupper [setting FLAT_CORNER]]
if {$corner ni {SS FF}} {
  stop "FLAT_CORNER $corner is neither SS nor FF"
}
set sdc [input_file SDC_FILE]
set netlists [list [input_file SLICE_NETLIST]]
set slice_spef [input_file SLICE_SPEF]
if {$level eq "hxc_top"} {
  set netlists [linsert $netlists 0 [input_file TOP_NETLIST]]
  set top_spef [input_file TOP_SPEF]
}

# Read the kit Liberty of one corner. A second corner in the session would
# mix its clock latencies into the first.
set libs [setting LIB_FILES]
foreach lib $libs {
  if {![file isfile $lib]} {
    stop "no Liberty file $lib"
  }
  set name [file tail $lib]
  if {[string match asap7sc7p5t_* $name] && ![string match *_${corner}_* $name]} {
    stop "$name is not of corner $corner"
  }
}
puts "load: $level at $corner, [llength $libs] Liberty files"
foreach lib $libs {
  read_liberty $lib
}
if {[llength [get_lib_cells -quiet */hxc_slice]]} {
  stop "a Liberty file holds hxc_slice, whose view would stand in for its netlist"
}

# Link the netlists, with no cell left as an empty box
foreach netlist $netlists {
  puts "load: netlist $netlist"
  read_verilog $netlist
}
if {[catch {link_design -no_black_boxes $level} linked] || $linked != 1} {
  stop "link of $level failed ($linked): a cell is in no netlist and no Liberty file"
}
set leaves [llength [get_cells -hierarchical -filter "is_hierarchical == false" *]]
set slices {}
if {$level eq "hxc_top"} {
  set slices [get_cells -quiet -filter "ref_name == hxc_slice" *]
  if {![llength $slices]} {
    stop "no hxc_slice instance in the top netlist"
  }
  foreach slice $slices {
    if {![get_property $slice is_hierarchical]} {
      stop "[get_full_name $slice] is not linked to the slice netlist"
    }
  }
}
puts "load: linked $level, $leaves leaf cells, [llength $slices] slice instances"

# Read the parasitics, the slice's under each of its instances
if {$level eq "hxc_top"} {
  puts "load: parasitics $top_spef"
  if {[catch {read_spef $top_spef} message]} {
    stop "read_spef $top_spef: $message"
  }
  foreach slice $slices {
    set path [get_full_name $slice]
    puts "load: parasitics $slice_spef under $path"
    if {[catch {read_spef -path $path $slice_spef} message]} {
      stop "read_spef -path $path $slice_spef: $message"
    }
  }
} else {
  puts "load: parasitics $slice_spef"
  if {[catch {read_spef $slice_spef} message]} {
    stop "read_spef $slice_spef: $message"
  }
}

# Check that every driver with a load is annotated. A driver without a load
# (the unused CON output of a full adder) and a tie cell, whose net never
# switches, are counted but pass.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
  stop "report_parasitic_annotation gave no counts: [string range $annotation 0 200]"
}
set section [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found \d+ partially} $annotation] 1]
set unloaded 0
set constant 0
set missing {}
foreach name [split [string trim $section] "\n"] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  set cell ""
  if {[llength $pin]} {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
  } else {
    set pin [get_ports -quiet $name]
  }
  if {![llength $pin]} {
    lappend missing $name
    continue
  }
  if {![llength [wire_neighbours $pin forward]]} {
    incr unloaded
  } elseif {[regexp {^TIE(HI|LO)} $cell]} {
    incr constant
  } else {
    lappend missing $name
  }
}
puts "load: annotation: $unannotated drivers without parasitics ($unloaded without a load, $constant tie cells), $partial in part"
if {[llength $missing] || $partial} {
  stop "[llength $missing] loaded drivers without parasitics ([join [lrange $missing 0 4] {, }]), $partial in part"
}

# Time the constraints as sign-off reads them: scan_en, test_mode and the
# scan inputs held to the functional mode, and the drivers in place. The
# port budgets count from the mean clock arrival, as after the tree.
set ::env(HXC_SCAN_FREE) 0
unset -nocomplain ::env(HXC_TIMING_VIEWS)
set ::clock_tree_built 1
puts "load: constraints $sdc"
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc $sdc: $message"
}

# Derate the SRAMs 10% each way, since their one view is typical. The slice's
# constraints do so, and the top's never see the SRAMs.
if {$level eq "hxc_top"} {
  set rams [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
  set_timing_derate -cell_delay -early 0.90 $rams
  set_timing_derate -cell_delay -late 1.10 $rams
}
set_propagated_clock [all_clocks]
