# Top power grid
source $::env(TOP_FLOORPLAN_TCL)

set core_x0 [lindex $floorplan_core 0]
set core_y0 [lindex $floorplan_core 1]

# Supply pins of cells and slices
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Offset of the first strap's centre, or of a pair's centre, from the grid origin
proc strap_offset { centre origin pitch } {
  set offset [expr { $centre - $origin }]
  return [expr { $offset - floor($offset / $pitch) * $pitch }]
}
proc pair_offset { centre origin width spacing pitch } {
  return [strap_offset [expr { $centre - ($width + $spacing) / 2.0 }] $origin $pitch]
}

# Cell rows in the spine, channels and edge strips
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Place M5 pairs on the edge strips and the column channel and M6 pairs on
# the row channels, so that no short row hangs on M2 alone.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch $grid_m5_pitch \
  -offset [pair_offset $grid_m5_centre $core_x0 0.12 0.072 $grid_m5_pitch]
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch $grid_m6_pitch \
  -offset [pair_offset $grid_m6_centre $core_y0 0.288 0.096 $grid_m6_pitch]

# M7 pairs, VSS first, at the grid's pitch with one pair just west of each
# slice column's centre line, and a second pair just east of it only there:
# VSS, VDD, VSS, VDD, 0.192 um apart, so that each rail has a strap within
# 0.37 um of the middle of every M6 supply pin of the slices, and another
# within 1.11 um.
set m7_width 0.544
set m7_spacing 0.192
set m7_step [expr { $m7_width + $m7_spacing }]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $grid_m7_pitch \
  -starts_with GROUND \
  -offset [pair_offset [expr { $grid_m7_centre - $m7_step }] $core_x0 $m7_width $m7_spacing $grid_m7_pitch]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing -pitch $grid_m7_column_pitch \
  -starts_with GROUND -number_of_straps 2 \
  -offset [pair_offset [expr { $grid_m7_centre + $m7_step }] $core_x0 $m7_width $m7_spacing $grid_m7_column_pitch]

# Centre an M8 and an M9 VDD strap under every VDD bump, which puts every
# VSS bump over a VDD strap between two pairs of VSS straps. They run to
# the die edge, because the pads of the outer bumps come within a few um of
# it, where straps that end at the core would miss part of the pad.
set bump_x [lindex $bumps_VDD 0 0]
set bump_y [lindex $bumps_VDD 0 1]
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -starts_with POWER \
  -offset [strap_offset $bump_y $core_y0 5.0] -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.5 -spacing 1.0 -pitch 5.0 -starts_with POWER \
  -offset [strap_offset $bump_x $core_x0 5.0] -extend_to_boundary

# Join the layers. V6 and V8 arrays need a wider cut pitch than the default,
# else the via spacing rules fail in the GDS.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Join each slice's M6 supply pins to the M7 straps above it
set halo $::env(SLICE_HALO)
define_pdn_grid -name slices -voltage_domains CORE -macro -cells {hxc_slice} \
  -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
