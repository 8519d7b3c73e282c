# Taps and end caps

# Cut the rows around each memory by its halo, drop any run of rows shorter
# than the tap rule allows, then tap every row.
tapcell \
  -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
  -row_min_width $::env(SAC_MIN_ROW_UM)
