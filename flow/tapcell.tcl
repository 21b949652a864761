# ============================================================================
# tapcell.tcl : row cuts round the macros and well taps
# ============================================================================

set halo $::env(FP_MACRO_HALO_UM)

# Row pieces shorter than the tap distance, as between a halo and the core
# edge, are taken out: a cell there would lie too far from any tap.
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width 14

tapcell \
  -distance       14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x   $halo \
  -halo_width_y   $halo \
  -row_min_width  14
