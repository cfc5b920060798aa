# Bus timing at the slice pins

proc stop {message} {
  puts "bus_timing: FAILED, $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$name: no file $path, or an empty one"
  }
  return $path
}

# Check the corner and its Liberty. A second corner in the session would mix
# its clock latencies into the first, so each corner runs alone.
set corner [string toupper [setting CORNER]]
array set view_of {SS slow FF fast}
if {![info exists view_of($corner)]} {
  stop "CORNER $corner is neither SS nor FF"
}
set libs [setting LIB_FILES]
foreach lib $libs {
  if {![file isfile $lib]} {
    stop "no Liberty file $lib"
  }
  set name [file tail $lib]
  if {![string match asap7sc7p5t_*_${corner}_* $name]} {
    stop "$name is not a kit Liberty file of corner $corner"
  }
}
set slice_lib [input_file SLICE_LIB]
if {[file tail $slice_lib] ne "hxc_slice_$view_of($corner).lib"} {
  stop "slice view $slice_lib is not the $view_of($corner) one"
}
set odb [input_file ODB]
set spef [input_file SPEF]
set sdc [input_file SDC_FILE]
set bus_list [input_file BUS_LIST]

# Slice inputs that no logic of the slice reads have no check in its view.
# They are named here and must stay unchecked, so the list cannot go stale.
set unread [expr {[info exists ::env(UNREAD_PINS)] ? $::env(UNREAD_PINS) : ""}]
set report [open [setting REPORT] w]

proc line {text} {
  puts $text
  puts $::report $text
}

# Read the libraries, the routed top and its parasitics
puts "bus_timing: corner $corner, [llength $libs] kit Liberty files and $slice_lib"
foreach lib $libs {
  read_liberty $lib
}
read_liberty $slice_lib
puts "bus_timing: reading $odb"
read_db $odb
set slices [get_cells -quiet -filter "ref_name == hxc_slice" *]
if {![llength $slices]} {
  stop "no hxc_slice instance in $odb"
}
foreach slice $slices {
  if {[get_property $slice is_hierarchical]} {
    stop "[get_full_name $slice] is not a leaf of the slice's Liberty view"
  }
}
puts "bus_timing: reading $spef"
if {[catch {read_spef $spef} message]} {
  stop "read_spef $spef: $message"
}

# Read the functional constraints as sign-off does, after the clock tree
set ::env(HXC_SCAN_FREE) 0
set ::env(HXC_TIMING_VIEWS) 0
set ::clock_tree_built 1
puts "bus_timing: reading $sdc"
if {[catch {read_sdc $sdc} message]} {
  stop "read_sdc $sdc: $message"
}
set_propagated_clock [all_clocks]

# Read the bus list: name, direction at the slice, pin prefixes
set buses {}
set handle [open $bus_list]
foreach text [split [read $handle] "\n"] {
  set text [string trim $text]
  if {$text eq "" || [string index $text 0] eq "#"} {
    continue
  }
  if {[llength $text] < 3 || [lindex $text 1] ni {in out}} {
    stop "bus list $bus_list: bad line '$text'"
  }
  lappend buses $text
}
close $handle
if {![llength $buses]} {
  stop "bus list $bus_list holds no bus"
}
puts "bus_timing: [llength $buses] buses in $bus_list"

proc is_number {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Slew, capacitance and fanout rows of one net, kept by pin
set checked_nets {}
proc limit_rows {net} {
  upvar #0 checked_nets known
  set name [get_full_name $net]
  if {[dict exists $known $name]} {
    return [dict get $known $name]
  }
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -net $net -max_count 1000 -digits 2
  }
  set rows {}
  set kind ""
  foreach row [split $text "\n"] {
    if {[regexp {^max (slew|capacitance|fanout)} $row -> found]} {
      set kind $found
      continue
    }
    if {$kind ne "" && [regexp {^(\S+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $row -> pin limit value slack]} {
      dict set rows $kind $pin [list $limit $value $slack]
    }
  }
  dict set known $name $rows
  return $rows
}

proc limit_of {kind pin} {
  set rows [limit_rows [get_nets -of_objects $pin]]
  set name [get_full_name $pin]
  if {[dict exists $rows $kind $name]} {
    return [dict get $rows $kind $name]
  }
  return {}
}

proc station_cell {name k} {
  expr {[string first "g_slice\[$k\].u_stations/" $name] == 0
        || [string first "u_control/u_reset_ctrl/column_rst_n\[$k\]" $name] == 0}
}

line "# Bus timing at the slice pins of $odb, written by flow/hxc_top/bus_timing.tcl"
line "# Corner $corner, parasitics $spef, constraints $sdc, clocks propagated"
line "# Slack and slew in ps, capacitance in fF. A row per slice pin: the worst setup and hold slack"
line "# through it, the slew at the pin and at the station register's pin on its worst setup path,"
line "# with their limits, and the least capacitance and fanout slack of the drivers on that path."
line "# Unread pins, with no check in the slice's view: [expr {[llength $unread] ? $unread : "none"}]"
line ""

# Probe every pin of every bus on every slice
set faults {}
set count 0
set started [clock seconds]
foreach slice [lsort [lmap cell $slices {get_full_name $cell}]] {
  if {![regexp {^g_slice\[(\d+)\]\.u_slice$} $slice -> k]} {
    stop "slice instance $slice is not named g_slice\[k\].u_slice"
  }
  set claimed {}
  foreach bus $buses {
    set prefixes [lassign $bus bus_name direction]
    foreach prefix $prefixes {
      set pins {}
      foreach pin [concat [get_pins -quiet "$slice/$prefix"] [get_pins -quiet "$slice/$prefix\[*\]"]] {
        dict set pins [get_full_name $pin] $pin
      }
      set pins [dict values $pins]
      if {![llength $pins]} {
        lappend faults "$bus_name: slice $k has no pin $prefix"
        continue
      }
      foreach pin $pins {
        set pin_name [get_property $pin name]
        dict set claimed $pin_name 1
        set wanted [expr {$direction eq "in" ? "input" : "output"}]
        if {[get_property $pin direction] ne $wanted} {
          lappend faults "$bus_name: $slice/$pin_name is an [get_property $pin direction], not an $wanted"
          continue
        }

        # Take the slack through the pin, and its worst setup path
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        set base [regsub {\[\d+\]$} $pin_name {}]
        if {$base in $unread} {
          if {[is_number $setup] || [is_number $hold]} {
            lappend faults "$bus_name: $slice/$pin_name is listed as unread but has a check (setup $setup, hold $hold)"
            continue
          }
          set setup unread
          set hold unread
          set path [lindex [find_timing_paths -unconstrained -through $pin -path_delay max] 0]
        } elseif {![is_number $setup] || ![is_number $hold]} {
          lappend faults "$bus_name: $slice/$pin_name is unconstrained (setup $setup, hold $hold)"
          continue
        } else {
          set setup [format %.1f $setup]
          set hold [format %.1f $hold]
          set path [lindex [find_timing_paths -through $pin -path_delay max] 0]
        }
        if {$path eq ""} {
          lappend faults "$bus_name: no setup path through $slice/$pin_name"
          continue
        }
        set station [expr {$direction eq "in" ? [get_property $path startpoint] : [get_property $path endpoint]}]
        set station_name [get_full_name $station]
        if {![station_cell $station_name $k]} {
          lappend faults "$bus_name: $slice/$pin_name meets $station_name, not a station of slice $k"
          continue
        }

        # Take the slew at both ends against their limits
        set slew [get_property $pin slew_max]
        set station_slew [get_property $station slew_max]
        set slew_limit [lindex [limit_of slew $pin] 0]
        set station_limit [lindex [limit_of slew $station] 0]
        if {$slew_limit eq "" || $station_limit eq ""} {
          lappend faults "$bus_name: no slew limit at $slice/$pin_name or $station_name"
          continue
        }

        # Take the least capacitance and fanout slack of the path's drivers
        set cap_slack ""
        set fanout_slack ""
        foreach point [get_property $path points] {
          set point_pin [get_property $point pin]
          if {[get_property $point_pin direction] ne "output"} {
            continue
          }
          set row [limit_of capacitance $point_pin]
          if {[llength $row] && ($cap_slack eq "" || [lindex $row 2] < $cap_slack)} {
            set cap_slack [lindex $row 2]
          }
          set row [limit_of fanout $point_pin]
          if {[llength $row] && ($fanout_slack eq "" || [lindex $row 2] < $fanout_slack)} {
            set fanout_slack [lindex $row 2]
          }
        }
        if {$cap_slack eq ""} {
          lappend faults "$bus_name: no capacitance limit on the drivers through $slice/$pin_name"
          continue
        }
        if {$fanout_slack eq ""} {
          set fanout_slack none
        }

        line [format "bus_pin: corner=%s slice=%s bus=%s pin=%s direction=%s setup=%s hold=%s slew=%.1f slew_limit=%s station=%s station_slew=%.1f station_slew_limit=%s cap_slack=%s fanout_slack=%s" \
          $corner $k $bus_name $pin_name $direction $setup $hold $slew $slew_limit $station_name $station_slew \
          $station_limit $cap_slack $fanout_slack]
        incr count
      }
    }
  }

  # Hold every fabric pin of the slice to some bus
  foreach pin [get_pins -quiet "$slice/fab_*"] {
    if {![dict exists $claimed [get_property $pin name]]} {
      lappend faults "slice $k pin [get_property $pin name] is in no bus"
    }
  }
  puts "bus_timing: slice $k done, $count pins so far, [expr {[clock seconds] - $started}] s"
}

# Summary line for make
line ""
foreach fault [lrange $faults 0 19] {
  line "fault: $fault"
}
set result [expr {[llength $faults] ? "FAILED" : "done"}]
line "bus_timing: corner=$corner pins=$count faults=[llength $faults] result=$result"
close $report
if {[llength $faults]} {
  exit 1
}
