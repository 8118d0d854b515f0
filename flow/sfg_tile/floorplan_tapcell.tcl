# Engine tile taps

# Place end caps on every row and taps every 25 um, within the kit's 30 um reach
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME)
