# Netlist of a layout database

read_db $::env(EQUIV_ODB)

# Leave out masters with supply pins alone (taps, fill, decaps), which have
# no Liberty view and hold no logic
set supply_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals [lmap mterm [$master getMTerms] {
      expr {[$mterm getSigType] ni {POWER GROUND}}
    }]
    if {[lsearch -exact $signals 1] < 0} {
      lappend supply_only [$master getName]
    }
  }
}

set left_out 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] in $supply_only} {
    incr left_out
  }
}

write_verilog -remove_cells $supply_only $::env(EQUIV_NETLIST)
puts "equiv_netlist: wrote $::env(EQUIV_NETLIST) without $left_out instances of [llength $supply_only] supply-only masters"
