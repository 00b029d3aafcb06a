# ============================================================================
# make_bad.tcl : placed bank with one stack turned the wrong way
# ============================================================================

# Lane 1's 128x64 is mirrored in place, so that its pins face away from the
# channel and it overlaps its neighbours, and chain 2 is cut off its output
# port. The floorplan check must fail on each.

read_db $::env(BAD_IN)
set block [ord::get_db_block]

set wide [$block findInst {g_lane\[1\].u_lane.u_wide.u_macro}]
$wide setPlacementStatus PLACED
$wide setOrient MY
$wide setPlacementStatus FIRM

set out_term [$block findBTerm {scan_out[2]}]
$out_term disconnect

write_db $::env(BAD_OUT)
