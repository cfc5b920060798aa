# Slice taps

# Cut the rows out of the macro channels and under the macros, and drop the
# short pieces under the check-bit macros, which would get no tap
tapcell \
  -distance $::env(SLICE_TAP_DISTANCE) \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(SLICE_CHANNEL) \
  -halo_width_y $::env(SLICE_HALO_Y) \
  -row_min_width 14
