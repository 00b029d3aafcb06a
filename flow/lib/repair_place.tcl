# ============================================================================
# repair_place.tcl : setup repair after detailed placement
# ============================================================================

# The stock placement step repairs slew and capacitance only. Setup is
# repaired here on the legal placement and the moved cells legalized again,
# so that placed timing is judged after sizing, as it will be after the tree.

set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup -skip_last_gasp

detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_wns
report_tns
