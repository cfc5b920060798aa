# Constraints of one mode as plain SDC

define_corners slow fast
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $lib
}
read_db $::env(ODB)
read_spef -corner slow $::env(SLOW_SPEF)
read_spef -corner fast $::env(FAST_SPEF)

# Read the mode as sign-off does, after the tree. Each port delay then names
# the register nearest the mean clock arrival at both corners as its
# reference pin, and the written file needs none of the procedures that the
# mode sources.
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc $::env(VIEW_SDC)

# Take the library out of each driving cell, since write_sdc names the slow
# one and the file must read with any single corner loaded. Keep one copy of
# each derate, which the two corners' SRAM libraries repeat.
set file [open $::env(VIEW_SDC)]
set lines [split [read $file] "\n"]
close $file
set kept {}
set derates [dict create]
foreach line $lines {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line {} line
  } elseif {[string match "set_timing_derate *" $line]} {
    if {[dict exists $derates $line]} {
      continue
    }
    dict set derates $line 1
  }
  lappend kept $line
}
set file [open $::env(VIEW_SDC) w]
puts -nonewline $file [join $kept "\n"]
close $file

set text [join $kept "\n"]
set clocks [llength [all_clocks]]
set references [regexp -all -line -- {-reference_pin} $text]
set libraries [regexp -all -line -- {-library} $text]
puts "sdc: $::env(VIEW_SDC), $clocks clocks, $references port delays with a reference pin, $libraries library names"
