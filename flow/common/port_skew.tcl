# Clock skew between stations and slice port registers

source [file join [file dirname [info script]] flat_read.tcl]

set bound [setting SKEW_BOUND]
set pattern [setting PORT_PATTERN]
set report [open [setting REPORT] w]
set verdict_file [setting VERDICT]
file delete -force $verdict_file

proc line {text} {
  puts $text
  puts $::report $text
}

# Registers one step of wire from a pin, or behind buffers and inverters. A
# register counts through its data input (forward) or its output (backward),
# and only within the part of the design that keep accepts.
proc registers_at {pin direction keep} {
  set found {}
  set frontier [list $pin]
  for {set step 0} {$step < 8 && [llength $frontier]} {incr step} {
    set next {}
    foreach current $frontier {
      foreach other [wire_neighbours $current $direction] {
        set cell [owner $other]
        if {$cell eq "" || ![{*}$keep $cell]} {
          continue
        }
        set inst [get_cells -of_objects $other]
        if {[get_property $inst is_buffer] || [get_property $inst is_inverter]} {
          set side [expr {$direction eq "forward" ? "output" : "input"}]
          lappend next {*}[get_pins -of_objects $inst -filter "direction == $side"]
        } elseif {[get_property $inst is_sequential] && ![get_property $inst is_macro]
                  && ![get_property $inst is_clock_gate]
                  && [get_name $other] in {D Q QN}} {
          dict set found $inst 1
        }
      }
    }
    set frontier $next
  }
  dict keys $found
}

# Rising-edge clock arrival at a register, early, late and their mean
set arrivals {}
proc arrival {register} {
  upvar #0 arrivals known
  if {[dict exists $known $register]} {
    return [dict get $known $register]
  }
  set clock ""
  foreach pin [get_pins -of_objects $register] {
    if {[get_property $pin is_register_clock]} {
      set clock $pin
    }
  }
  if {$clock eq ""} {
    stop "[get_full_name $register] has no clock pin"
  }
  with_output_to_variable text {report_arrival -digits 3 $clock}
  if {![regexp {\(\S+ \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
    stop "no rising clock arrival at [get_full_name $clock]: [string trim $text]"
  }
  set times [list $early $late [expr {($early + $late) / 2.0}]]
  dict set known $register $times
  return $times
}

proc anywhere {cell} {
  return 1
}

proc inside {prefix cell} {
  expr {[string first $prefix $cell] == 0}
}

proc outside {prefixes cell} {
  foreach prefix $prefixes {
    if {[string first $prefix $cell] == 0} {
      return 0
    }
  }
  return 1
}

proc by_name {registers} {
  lsort -index 0 [lmap register $registers { list [get_full_name $register] $register }]
}

line "# Port register clock arrival of $level, written by flow/common/port_skew.tcl"
line "# Corner $corner, ports $pattern, bound $bound ps, arrival as the mean of early and late"
line ""
set failures {}

if {$level eq "hxc_slice"} {
  # Find the port registers of every fabric port bit
  set ports [get_ports -quiet $pattern]
  puts "port_skew: [llength $ports] ports match $pattern"
  set registers {}
  set behind_logic {}
  foreach port $ports {
    set direction [expr {[get_property $port direction] eq "input" ? "forward" : "backward"}]
    set found [registers_at $port $direction anywhere]
    if {![llength $found]} {
      lappend behind_logic [get_full_name $port]
    }
    foreach register $found {
      dict lappend registers $register [get_full_name $port]
    }
  }
  if {![dict size $registers]} {
    line "skew: level=hxc_slice corner=$corner slice=hxc_slice worst=none bound=$bound result=FAILED registers=0 reason=no_port_register"
    close $report
    set verdict [open $verdict_file w]
    puts $verdict "verdict: level=hxc_slice corner=$corner result=FAILED (no port register for $pattern)"
    close $verdict
    exit 1
  }

  # List each register's arrival
  line [format "%-60s %-22s %9s %9s %9s" "Port register" "Port" "Early" "Late" "Arrival"]
  set times {}
  foreach entry [by_name [dict keys $registers]] {
    lassign $entry label register
    lassign [arrival $register] early late mean
    lappend times $mean
    line [format "%-60s %-22s %9.1f %9.1f %9.1f" $label [lindex [dict get $registers $register] 0] $early $late $mean]
  }
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set spread [expr {$high - $low}]
  line ""

  # Hold the spread to the bound. The top balances the slice by the mean of
  # its registers, so a station at that mean keeps within half the bound of
  # every port register, and the top's own spread gets the other half.
  line "Port bits with no register behind buffers alone: [llength $behind_logic] ([join [lrange $behind_logic 0 9] {, }])"
  if {$spread > $bound} {
    lappend failures [format "spread %.1f ps" $spread]
  }
  set result [expr {[llength $failures] ? "EXCEEDED" : "met"}]
  line [format "skew: level=hxc_slice corner=%s slice=hxc_slice worst=%.1f bound=%s result=%s registers=%d arrival=%.1f..%.1f" \
    $corner $spread $bound $result [dict size $registers] $low $high]
  set summary [format "worst=%.1f bound=%s" $spread $bound]
} else {
  set prefixes [lmap slice $slices { string cat [get_full_name $slice] / }]
  set outside_slices [list outside $prefixes]
  set worst_all 0.0
  set empty 0
  foreach slice $slices {
    set name [get_full_name $slice]
    set prefix $name/
    puts "port_skew: $name"

    # Pair the stations and port registers of every fabric port bit
    set pins [get_pins -quiet "$prefix$pattern"]
    set stations {}
    set registers {}
    set pairs {}
    foreach pin $pins {
      set into [expr {[get_property $pin direction] eq "input"}]
      set ports [registers_at $pin [expr {$into ? "forward" : "backward"}] [list inside $prefix]]
      set spine [registers_at $pin [expr {$into ? "backward" : "forward"}] $outside_slices]
      foreach register $ports {
        dict set registers $register 1
      }
      foreach station $spine {
        dict set stations $station 1
      }
      foreach register $ports {
        foreach station $spine {
          if {$into} {
            dict set pairs [list $station $register] [get_name $pin]
          } else {
            dict set pairs [list $register $station] [get_name $pin]
          }
        }
      }
    }
    if {![dict size $stations] || ![dict size $registers]} {
      set empty 1
      lappend failures "$name: [dict size $stations] stations, [dict size $registers] port registers"
      line [format "skew: level=hxc_top corner=%s slice=%s worst=none bound=%s result=FAILED pins=%d stations=%d port_registers=%d reason=empty_group" \
        $corner $name $bound [llength $pins] [dict size $stations] [dict size $registers]]
      continue
    }

    # List every station and port register
    foreach {title group} [list Station $stations "Port register" $registers] {
      line [format "%-70s %9s %9s %9s" "$title of $name" "Early" "Late" "Arrival"]
      foreach entry [by_name [dict keys $group]] {
        lassign $entry label register
        lassign [arrival $register] early late mean
        line [format "%-70s %9.1f %9.1f %9.1f" $label $early $late $mean]
      }
      line ""
    }

    # Skew of each pair, capture less launch
    set worst ""
    set over 0
    foreach {pair port} $pairs {
      lassign $pair launch capture
      set skew [expr {[lindex [arrival $capture] 2] - [lindex [arrival $launch] 2]}]
      if {abs($skew) > $bound} {
        incr over
      }
      if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
        set worst [list $skew $launch $capture $port]
      }
    }
    lassign $worst skew launch capture port
    line "Worst pair of $name: $port, launch [get_full_name $launch], capture [get_full_name $capture], skew [format %+.1f $skew] ps"
    set station_times [lmap register [dict keys $stations] { lindex [arrival $register] 2 }]
    set register_times [lmap register [dict keys $registers] { lindex [arrival $register] 2 }]
    set result [expr {abs($skew) > $bound ? "EXCEEDED" : "met"}]
    line [format "skew: level=hxc_top corner=%s slice=%s worst=%+.1f bound=%s result=%s pins=%d stations=%d station_arrival=%.1f..%.1f port_registers=%d register_arrival=%.1f..%.1f pairs=%d over_bound=%d" \
      $corner $name $skew $bound $result [llength $pins] [dict size $stations] \
      [tcl::mathfunc::min {*}$station_times] [tcl::mathfunc::max {*}$station_times] \
      [dict size $registers] [tcl::mathfunc::min {*}$register_times] [tcl::mathfunc::max {*}$register_times] \
      [dict size $pairs] $over]
    line ""
    if {$result ne "met"} {
      lappend failures "$name: [format %+.1f $skew] ps"
    }
    set worst_all [expr {max($worst_all, abs($skew))}]
  }
  set result [expr {$empty ? "FAILED (empty group)" : [llength $failures] ? "EXCEEDED" : "met"}]
  line [format "skew: level=hxc_top corner=%s slices=%d worst=%.1f bound=%s result=%s" \
    $corner [llength $slices] $worst_all $bound $result]
  set summary [format "slices=%d worst=%.1f bound=%s" [llength $slices] $worst_all $bound]
}

close $report

# Write the verdict last, so that a run cut short leaves none
set verdict [open $verdict_file w]
puts $verdict "verdict: level=$level corner=$corner $summary result=$result"
close $verdict

if {[llength $failures]} {
  puts "port_skew: FAILED, [join $failures {; }]"
  exit 1
}
