# TAPS
# Taps stand every 25 um, within the 30 um that the kit allows from any cell. The end caps are taps too,
# so the short rows beside the partitions get one at each end.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
