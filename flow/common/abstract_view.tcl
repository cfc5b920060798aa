# Liberty view of a level at one corner

foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ODB)
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# Check that no port has a driving cell, since write_timing_model would
# count it into every arc
write_sdc $::env(VIEW_SDC)
set file [open $::env(VIEW_SDC)]
set drivers [regexp -all -line {^set_driving_cell} [read $file]]
close $file
if {$drivers} {
  error "abstract: $drivers set_driving_cell lines in the constraints of the view"
}

# Time the routed level from its parasitics and its tree, the placed one
# from estimates with ideal clocks
if {[file exists $::env(SPEF)]} {
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}
regexp {^(\d+)} $::env(STAGE) -> stage
if {$stage >= 4} {
  set_propagated_clock [all_clocks]
}

# Leave the source latency to the level above
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name $::env(LIBRARY) -cell_name $::env(CELL) $::env(VIEW)
puts "abstract: $::env(VIEW) from $::env(STAGE), [llength $::env(LIB_FILES)] Liberty files"

# Write the mean clock arrival of the port registers beside the view, from
# an ideal clock edge at the clock port, so that the level above can clock
# the registers that talk to them at the same time. The view's own clock
# tree paths span every register of the level.
if {[info exists ::env(PORT_REGISTER_PORTS)] && $stage >= 4} {
  unset_timing_derate
  set registers {}
  foreach port [get_ports $::env(PORT_REGISTER_PORTS)] {
    if {[get_property $port direction] eq "input"} {
      set found {}
      set nets [get_nets -of_objects $port]
      for {set step 0} {$step < 12 && [llength $nets]} {incr step} {
        set next {}
        foreach pin [get_pins -of_objects $nets -filter "direction == input"] {
          set cell [get_cells -of_objects $pin]
          if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
            lappend next {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
          } else {
            lappend found $cell
          }
        }
        set nets $next
      }
    } else {
      set found [get_fanin -to $port -startpoints_only -levels 12 -only_cells]
    }
    foreach cell $found {
      if {[get_full_name $cell] ne "" && [get_property $cell is_sequential] && ![get_property $cell is_macro]} {
        dict set registers [get_full_name $cell] $cell
      }
    }
  }
  set arrivals {}
  dict for {name cell} $registers {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        lappend arrivals [get_property $pin arrival_max_rise]
      }
    }
  }
  if {![llength $arrivals]} {
    error "abstract: no port register found for $::env(PORT_REGISTER_PORTS)"
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set file [open $::env(VIEW_CLOCK) w]
  puts $file [format "port_register_insertion %.2f registers %d least %.2f greatest %.2f" $mean [llength $arrivals] \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  close $file
  puts "abstract: $::env(VIEW_CLOCK), port registers [format %.1f $mean] ps after the clock port"
}
