# TAPS
# Rows within the keep-out of a macro are removed. Taps stand every 25 um, within the 30 um that the
# kit allows from any cell.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_KEEP_OUT) \
  -halo_width_y $::env(MACRO_KEEP_OUT)
