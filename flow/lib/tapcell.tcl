# ============================================================================
# tapcell.tcl : row cuts around macros and well taps
# ============================================================================

# Rows are cut 2 um around every macro. A row left shorter than 14 um would
# get no tap, so such rows are removed as well and no cell can land there.
tapcell \
  -distance        25 \
  -tapcell_master  $::env(TAP_CELL_NAME) \
  -endcap_master   $::env(TAP_CELL_NAME) \
  -halo_width_x    2 \
  -halo_width_y    2 \
  -row_min_width   14
