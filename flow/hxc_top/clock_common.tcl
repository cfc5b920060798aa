# Core clock procedures shared by the balance after the tree and after routing

proc slow {pin} {
  return [get_property $pin arrival_max_rise]
}
proc fast {pin} {
  return [get_property $pin arrival_min_rise]
}
proc sta_pin {iterm} {
  return [sta::db_to_sta_pin $iterm]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Return the clock pins of the registers under a net, through the tree's
# buffers and inverters
proc registers_under {net} {
  set found {}
  set frontier [list $net]
  while {[llength $frontier]} {
    set next {}
    foreach current $frontier {
      foreach iterm [$current getITerms] {
        if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isSequential] && ![string match ICG* [$master getName]]} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
              lappend next [$out getNet]
            }
          }
        }
      }
    }
    set frontier $next
  }
  return $found
}

# Return each slice's clock pin, by the slice's number
proc slice_pins {} {
  set slices {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK" && [regexp {g_slice\\?\[(\d+)\\?\]} [$inst getName] -> k]} {
      dict set slices $k [sta_pin [$inst findITerm $::env(SLICE_CLOCK_PIN)]]
    }
  }
  return $slices
}
proc pin_arrivals {slices} {
  lmap {k pin} $slices { slow $pin }
}
proc register_arrivals {slices {corner slow}} {
  lmap {k pin} $slices { port_registers $pin $corner }
}

# Port register insertion of the slice at the pin's slew, from the clock
# arrival written beside the timing view and the view's own clock tree path
proc view_tree_path {lib pin_name} {
  set file [open $lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin_name\")" $text]
  set at [string first "timing_type : max_clock_tree_path" $text $start]
  if {$start < 0 || $at < 0} {
    utl::error FLW 951 "clock_balance: no max_clock_tree_path for $pin_name in $lib"
  }
  regexp -start $at {values\("([^"]+)"\)} $text -> values
  set template [regexp -inline -start $at {cell_rise\((\w+)\)} $text]
  set from [string first "lu_table_template([lindex $template 1])" $text]
  if {$from < 0 || ![regexp -start $from {index_1 *\("([^"]+)"\)} $text -> slews]} {
    utl::error FLW 952 "clock_balance: no template [lindex $template 1] in $lib"
  }
  return [list [split $slews ,] [split $values ,]]
}
proc at_slew {table slew} {
  lassign $table slews values
  set n [llength $slews]
  for {set i 1} {$i < $n - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set v0 [lindex $values [expr {$i - 1}]]
  set v1 [lindex $values $i]
  return [expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}]
}

# Read the slice's port register insertion, written beside each view, and
# each view's clock tree path against the pin's slew
proc read_slice_clock {label corners} {
  foreach corner $corners {
    set name [string toupper $corner]
    set file [open $::env(SLICE_CLOCK_$name)]
    if {![regexp {port_register_insertion ([\d.]+)} [read $file] -> insertion]} {
      utl::error FLW 953 "$label: no port register insertion in $::env(SLICE_CLOCK_$name)"
    }
    close $file
    set ::slice_insertion($corner) $insertion
    set ::slice_tree_path($corner) [view_tree_path $::env(SLICE_LIB_$name) $::env(SLICE_CLOCK_PIN)]
  }
}

# Mean arrival of a slice's port registers at a corner: the pin's arrival and
# the port registers' insertion behind it, at the pin's slew
proc port_registers {pin {corner slow}} {
  set side [expr {$corner eq "slow" ? "max" : "min"}]
  set slew [get_property $pin slew_${side}_rise]
  set path $::slice_tree_path($corner)
  return [expr {[get_property $pin arrival_${side}_rise] + $::slice_insertion($corner) \
    + [at_slew $path $slew] - [at_slew $path 0]}]
}

# Return the target of each slice's stations at each corner, its port
# registers' arrival
proc slice_targets {slices label corners} {
  set targets {}
  dict for {k pin} $slices {
    dict set targets $k [lmap corner $corners { port_registers $pin $corner }]
    puts [format "%s: slice %d pin %.1f ps at %.1f ps slew, target %s ps" $label $k [slow $pin] \
      [get_property $pin slew_max_rise] [join [lmap value [dict get $targets $k] { format %.1f $value }] " / "]]
  }
  return $targets
}

# Groups of a branch: each clock gate and the root buffer of the ungated
# registers, with the mean offset of their registers from the group's root
proc branch_groups {name gates} {
  set groups {}
  foreach gate $gates {
    set registers [registers_under [[$gate findITerm GCLK] getNet]]
    if {[llength $registers]} {
      lappend groups [list [$gate findITerm CLK] $registers]
    }
  }
  set root [$::block findInst ${name}_registers]
  lappend groups [list [$root findITerm A] [registers_under [[$root findITerm Y] getNet]]]
  set result {}
  foreach group $groups {
    lassign $group root registers
    set pins [lmap r $registers { sta_pin $r }]
    set offset [expr {[group_mean $pins] - [slow [sta_pin $root]]}]
    lappend result [list $root $pins $offset]
  }
  return $result
}
proc latest_mean {groups} {
  return [tcl::mathfunc::max {*}[lmap group $groups { group_mean [lindex $group 1] }]]
}
proc branch_mean {groups} {
  return [mean [lmap group $groups { group_mean [lindex $group 1] }]]
}
proc group_mean {pins {corner slow}} {
  return [mean [lmap pin $pins { $corner $pin }]]
}
proc latest_group {groups} {
  set latest {}
  foreach group $groups {
    lassign $group root registers offset
    lappend latest [expr {[slow [sta_pin $root]] + $offset}]
  }
  return [tcl::mathfunc::max {*}$latest]
}

# Station branches against their own slice, the spine against the mean
# Return the clock gates of each station branch, by slice, and of the spine
proc branch_gates {} {
  set gates [dict create spine {}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    if {[regexp {^g_slice\\?\[(\d+)\\?\]\.u_stations} [$inst getName] -> k]} {
      dict lappend gates $k $inst
    } else {
      dict lappend gates spine $inst
    }
  }
  return $gates
}
