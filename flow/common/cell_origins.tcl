# Placed cells by origin

proc stop {message} {
  puts "cell_origins: FAILED, $message"
  exit 1
}

proc input_file {name} {
  if {![info exists ::env($name)]} {
    stop "$name is not set"
  }
  set path $::env($name)
  if {![file isfile $path] || [file size $path] == 0} {
    stop "$name: no file $path, or an empty one"
  }
  return $path
}

# Write a line to the log and, where one is asked for, the report
proc say {line} {
  puts "cell_origins: $line"
  if {[info exists ::report]} {
    puts $::report $line
  }
}

# Count and share of a class
proc count {class} {
  expr {[dict exists $::counts $class] ? [dict get $::counts $class] : 0}
}

proc share {part whole} {
  format %.1f%% [expr {$whole ? 100.0 * $part / $whole : 0.0}]
}

set netlist [input_file NETLIST]
set database [input_file ODB]
if {[info exists ::env(REPORT)]} {
  set report [open $::env(REPORT) w]
}

# Read the synthesized cells by name. Escapes are dropped from every name,
# since the database keeps a backslash before each bracket and slash of an
# escaped name.
set keywords {module input output inout wire assign endmodule}
set synthesized [dict create]
set modules 0
set file [open $netlist]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s*module\s} $line]} {
    incr modules
  }
  if {[regexp {^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master name]
      && $master ni $keywords} {
    dict set synthesized [string map {\\ {}} $name] $master
  }
}
close $file
if {$modules != 1 || [dict size $synthesized] == 0} {
  stop "$netlist holds $modules modules and [dict size $synthesized] cells, not one flat module"
}

# Name the classes of the cells that the flow adds, by the names that
# their steps give them
set added {
  scan_enable  {^(scan_enable_\d+_\d+_buffer|line_scan_buffer\d+)$}
  ports        {^(input|output|output_buffer)\d+$}
  fabric       {^fab_repeater_\d+_}
  clock        {^(clkbuf_.+|clkload\d+|slice_clock_delay\d*|clock_(trunk|leaf|pin|station|spine)_?.*)$}
  hold         {^hold\d+$}
  repair       {^(rebuffer|split|wire|max_cap|max_length|load_slew|remap)\d+$}
}

# Give an instance its class, or none
proc origin {inst} {
  set master [$inst getMaster]
  set type [$master getType]
  set name [string map {\\ {}} [$inst getName]]
  if {$type eq "BLOCK"} {
    return blocks
  }
  if {[regexp {^(TAP_TAPCELL_ROW|PHY_EDGE_ROW)_} $name]} {
    return taps
  }
  if {[regexp {^FILLER_} $name]} {
    return fill
  }
  if {$type in {CORE_TIEHIGH CORE_TIELOW}} {
    return ties
  }
  if {[dict exists $::synthesized $name]} {
    if {[string match SDFH* [$master getName]] && ![string match SDFH* [dict get $::synthesized $name]]} {
      return scan_swap
    }
    return synthesized
  }
  foreach {class pattern} $::added {
    if {[regexp $pattern $name]} {
      return $class
    }
  }
  return ""
}

# Count every instance of the final database
read_db $database
set block [ord::get_db_block]
set counts [dict create]
set unknown {}
set placed_synthesized 0
foreach inst [$block getInsts] {
  set class [origin $inst]
  if {$class eq ""} {
    lappend unknown "[$inst getName] ([[$inst getMaster] getName])"
    continue
  }
  dict incr counts $class
  if {[dict exists $synthesized [string map {\\ {}} [$inst getName]]]} {
    incr placed_synthesized
  }
}
set instances [llength [$block getInsts]]

# Print the table. Logic cells get a share of the placed cells and of all
# instances, blocks and physical cells of all instances alone.
set logic {
  synthesized "synthesized logic" scan_swap "scan swap" scan_enable "scan tree and buffers"
  ports "port buffers" fabric "fabric repeaters" clock "clock tree" hold "hold repair"
  repair "setup and slew repair" ties "tie cells"
}
set others {blocks "hardened blocks" taps "tap cells" fill "filler and decap"}
set placed [tcl::mathop::+ {*}[lmap {class label} $logic {count $class}]]

say "[$block getName]: $instances instances in $database, [dict size $synthesized] synthesized cells in $netlist"
say [format "%-24s %8s %10s %8s" class cells "of placed" "of all"]
foreach {class label} $logic {
  say [format "%-24s %8d %10s %8s" $label [count $class] [share [count $class] $placed] [share [count $class] $instances]]
}
say [format "%-24s %8d %10s %8s" "placed cells" $placed [share $placed $placed] [share $placed $instances]]
foreach {class label} $others {
  say [format "%-24s %8d %10s %8s" $label [count $class] "" [share [count $class] $instances]]
}
set physical [expr {[count taps] + [count fill]}]
say [format "%-24s %8d %10s %8s" "physical only" $physical "" [share $physical $instances]]
set classified [expr {$placed + [count blocks] + $physical}]
say [format "%-24s %8d %10s %8s" total $classified "" [share $classified $instances]]
say "scan swap counts the synthesized flops made scan flops, apart from synthesized logic"
say "$placed_synthesized of [dict size $synthesized] synthesized cells are in the layout,\
  [expr {[dict size $synthesized] - $placed_synthesized}] were taken out"

# Fail on any instance that no class takes
if {[llength $unknown]} {
  say "FAILED, [llength $unknown] of $instances instances in no class, such as:"
  foreach entry [lrange $unknown 0 19] {
    say "  $entry"
  }
}
if {[info exists report]} {
  close $report
}
if {[llength $unknown]} {
  exit 1
}
