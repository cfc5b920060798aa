# Slice power grid

source $::env(FLOW_COMMON_DIR)/bands.tcl

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Centre the M6 strap pair in the slice's share of each band period, so
# that the straps keep off the tracks reserved for the top
set block [ord::get_db_block]
set core_ly [expr {[[$block getCoreArea] yMin] / double([$block getDbUnitsPerMicron])}]
set bands [reserved_bands $::env(RESERVED_LAYER) $::env(RESERVED_PERIOD) $::env(RESERVED_TRACKS)]
lassign [lindex $bands 0] first_low first_high
set period [expr {[lindex $bands 1 0] - $first_low}]
set m6_width 0.288
set m6_spacing 0.096
set share_centre [expr {($first_high + $first_low + $period) / 2.0}]
set m6_offset [expr {fmod($share_centre - $m6_width - $m6_spacing / 2.0 - $core_ly + $period, $period)}]

# Rails, M5 straps and M6 straps, which are the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $period -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Reach the macros' M4 supply pins with M5 straps of their own. The halo
# keeps the core straps out of the pin channel on each macro's west side.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells {fakeram.*} \
  -halo [list $::env(SLICE_CHANNEL) 0 0 0]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}
