# TAP AND END CELLS
# Taps stand 50 um apart in each row, offset by 25 um from row to row, and
# every row piece ends in a tap, so that each cell lies within 25 um of a tap
# in both its wells.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
