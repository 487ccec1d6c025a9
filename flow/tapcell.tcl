# well taps
# The kit wants a tap within 30 um of every cell along both wells. Taps every 25 um in a
# checkerboard meet that in full rows and in the short rows beside the macros, whose ends
# get a tap as end cap.
tapcell -distance 25 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $::env(MACRO_ROWS_HALO_X) \
  -halo_width_y $::env(MACRO_ROWS_HALO_Y)
