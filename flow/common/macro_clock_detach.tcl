# SRAM clock pins off the clock net before the tree

# Take the macros' clock pins off their nets, and note the registers on the
# same nets, so that the tree builder puts the macros on no tree of their own
set block [ord::get_db_block]
set ::macro_clock_pins {}
set ::macro_clock_peers {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm $::env(MACRO_CLOCK_PIN)]
  set net [$pin getNet]
  if {$net == "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set peer [$iterm getInst]
    if {![[$peer getMaster] isBlock] && [[$peer getMaster] isSequential]} {
      lappend ::macro_clock_peers $iterm
    }
  }
  $pin disconnect
  lappend ::macro_clock_pins $pin
}
set ::macro_clock_peers [lsort -unique $::macro_clock_peers]
puts "macro_clock: [llength $::macro_clock_pins] macro clock pins taken off the tree,\
  [llength $::macro_clock_peers] registers beside them"
