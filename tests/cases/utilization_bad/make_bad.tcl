# ============================================================================
# make_bad.tcl : top database with the east bank column moved out
# ============================================================================

# Both east banks move 2 um east, which widens the channel between the bank
# columns to about 14 um with nothing placed in it. The channel check must
# fail on both rows of banks.

read_db $::env(BAD_IN)
set block [ord::get_db_block]
set shift [ord::microns_to_dbu 2.0]

foreach name {u_bank1 u_bank3} {
  set bank [$block findInst $name]
  lassign [$bank getLocation] x y
  $bank setPlacementStatus PLACED
  $bank setLocation [expr {$x + $shift}] $y
  $bank setPlacementStatus FIRM
}

write_db $::env(BAD_OUT)
