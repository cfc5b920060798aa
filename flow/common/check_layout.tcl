# Placed layout checks

# Stop on an illegal placement, macros included
check_placement -verbose
puts "check: placement legal"

# Stop on a supply pin left off its net
set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type == "POWER" || $type == "GROUND") && [$iterm getNet] == "NULL"} {
      incr unconnected
      if {$unconnected <= 5} {
        puts "check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply net"
      }
    }
  }
}
if {$unconnected > 0} {
  error "$unconnected supply pins are on no net"
}
puts "check: every supply pin on its net"

# Stop on a supply net in pieces
foreach net {VDD VSS} {
  if {![check_power_grid -net $net]} {
    error "supply net $net is not connected"
  }
}
puts "check: supply nets connected"
