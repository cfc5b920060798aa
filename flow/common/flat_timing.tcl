# Flat timing across the levels

source [file join [file dirname [info script]] flat_read.tcl]

set mode [setting FLAT_MODE]
if {![string match *.$mode.sdc $sdc]} {
  stop "constraints $sdc are not of mode $mode"
}
set report [open [setting REPORT] w]

proc line {text} {
  puts $text
  puts $::report $text
}

line "# Flat timing of $level, written by flow/common/flat_timing.tcl"
line "# Corner $corner, mode $mode, [llength $libs] Liberty files, clocks propagated"
foreach netlist $netlists {
  line "# Netlist $netlist"
}
if {$level eq "hxc_top"} {
  line "# Parasitics $top_spef, and $slice_spef under [llength $slices] slice instances"
} else {
  line "# Parasitics $slice_spef"
}
line "# Constraints $sdc"
line ""

# Sum up setup and hold
puts "flat_timing: timing the design"
set setup_wns [worst_slack -max]
set setup_tns [total_negative_slack -max]
set setup_violators [sta::endpoint_violation_count max]
set hold_wns [worst_slack -min]
set hold_tns [total_negative_slack -min]
set hold_violators [sta::endpoint_violation_count min]
line [format "%-6s %12s %12s %18s" "Check" "WNS (ps)" "TNS (ps)" "Failing endpoints"]
line [format "%-6s %12.1f %12.1f %18d" setup $setup_wns $setup_tns $setup_violators]
line [format "%-6s %12.1f %12.1f %18d" hold $hold_wns $hold_tns $hold_violators]
line ""

# List the worst ten endpoints of each path group
foreach {check delay} {setup max hold min} {
  puts "flat_timing: worst $check paths"
  line "Worst $check paths, ten per group"
  line [format "%-12s %10s  %-60s %s" "Group" "Slack (ps)" "Startpoint" "Endpoint"]
  set rows {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count 10 -endpoint_path_count 1] {
    lappend rows [list [$end path_group_name] [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  foreach row [lsort -index 0 [lsort -real -index 1 $rows]] {
    lassign $row group slack start finish
    line [format "%-12s %10.1f  %-60s %s" $group $slack $start $finish]
  }
  line ""
}

# Give the worst path of each check in full. Alone, report_checks would
# give one path for every group, the reset paths first.
foreach {check delay} {setup max hold min} {
  set worst [lindex [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 1] 0]
  line "Worst $check path"
  if {$worst ne ""} {
    with_output_to_variable path {report_checks -path_delay $delay -to [get_property $worst endpoint] \
      -format full_clock_expanded -fields {slew cap} -digits 1}
    line $path
  }
}

# Summary line for make
set failing {}
if {$setup_wns < 0} {
  lappend failing setup
}
if {$hold_wns < 0} {
  lappend failing hold
}
set result [expr {[llength $failing] ? "VIOLATED([join $failing ,])" : "met"}]
line [format "flat: corner=%s mode=%s setup_wns=%.1f setup_tns=%.1f setup_violators=%d hold_wns=%.1f hold_tns=%.1f hold_violators=%d result=%s" \
  $corner $mode $setup_wns $setup_tns $setup_violators $hold_wns $hold_tns $hold_violators $result]
close $report
