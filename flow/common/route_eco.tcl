# Hold repair on the routed wires

# Hold repair before routing can't reach the fabric nets, which are kept
# without repeaters, and runs on estimated wires. Time the routed wires at
# both corners and repair hold again before the fill.
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# Bar the cells that every other stage bars. The detailed-route step sets no
# list of its own, and without one this repair took delay cells as buffers.
set_dont_use $::env(DONT_USE_CELLS)

# Extract the routed wires for every corner
set eco_spef $::env(RESULTS_DIR)/5_2_route_eco.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $eco_spef
}

# Read the constraints again on the extracted wires. The port delays count
# from the register nearest the mean clock arrival, which is picked when the
# constraints are read: read before the extraction, they counted from another
# register than sign-off picks, up to 11 ps apart at the line inputs.
source $::env(LAYOUT_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(ROUTE_CONSTRAINTS_TCL)]} {
  source $::env(ROUTE_CONSTRAINTS_TCL)
}
puts "route_eco: before, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"

# Free the nets kept without repeaters for hold repair alone, so that it may
# reach the fabric nets between stations and slices. Setup repair runs with
# them kept again, so no repeater goes over a slice.
set kept {}
set keep_pattern [expr {[info exists ::env(ROUTE_KEEP_NETS)] ? $::env(ROUTE_KEEP_NETS) : ""}]
foreach net [[ord::get_db_block] getNets] {
  if {[$net isDoNotTouch] && ($keep_pattern eq "" || ![string match $keep_pattern [$net getName]])} {
    $net setDoNotTouch 0
    lappend kept $net
  }
}
puts "route_eco: [llength $kept] kept nets freed for hold repair"

# Keep the drivers of the kept hops as placed and sized, so that hold repair
# does not slow a hop by shrinking the station cell or repeater that drives it
set hop_drivers {}
foreach net [[ord::get_db_block] getNets] {
  if {$keep_pattern eq "" || ![string match $keep_pattern [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && ![[$iterm getInst] isDoNotTouch]} {
      [$iterm getInst] setDoNotTouch 1
      lappend hop_drivers [$iterm getInst]
    }
  }
}
puts "route_eco: [llength $hop_drivers] hop drivers kept from resizing"

# Size the clock's balance cells again on the routed wires, where the level
# has them, then repair hold, then setup with the fabric nets kept again, and
# legalize
global_route -start_incremental
if {[info exists ::env(ROUTE_CLOCK_TCL)]} {
  source $::env(ROUTE_CLOCK_TCL)
  source $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
  if {[info exists ::env(ROUTE_CONSTRAINTS_TCL)]} {
    source $::env(ROUTE_CONSTRAINTS_TCL)
  }
}
repair_timing -hold -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose
foreach net $kept {
  $net setDoNotTouch 1
}
repair_timing -setup_margin $::env(ROUTE_SETUP_MARGIN) -hold_margin $::env(ROUTE_HOLD_MARGIN) -verbose

# A kept net that the placement stretched past the slew bound may take
# buffers from the slew repair, with its driver free; the others stay kept
if {[info exists ::env(ROUTE_KEPT_SLEW)]} {
  set stretched {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isDoNotTouch]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set pin [get_pins -quiet [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      if {$pin ne "" && max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > $::env(ROUTE_KEPT_SLEW)} {
        lappend stretched $net
        break
      }
    }
  }
  foreach net $stretched {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 0
      }
    }
  }
  puts "route_eco: [llength $stretched] kept nets over $::env(ROUTE_KEPT_SLEW) ps of slew freed for the slew repair"
  if {[llength $stretched]} {
    repair_design -verbose
  }
  foreach net $stretched {
    $net setDoNotTouch 1
  }
}

if {[info exists ::env(ROUTE_PORTS_TCL)]} {
  source $::env(ROUTE_PORTS_TCL)
}
if {[info exists ::env(ROUTE_CONSTRAINTS_TCL)]} {
  source $::env(LAYOUT_SDC)
  set_propagated_clock [all_clocks]
}
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_eco_drc.rpt -verbose 1

# Time the repaired wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $eco_spef
foreach corner [sta::corners] {
  read_spef -corner [$corner name] $eco_spef
}
puts "route_eco: after, setup [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
