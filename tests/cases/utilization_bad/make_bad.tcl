# ============================================================================
# make_bad.tcl : top database with the east bank column moved out
# ============================================================================

# Both east banks move east until the channel between the bank columns is
# 14 um wide with nothing placed in it. The channel check must fail on both
# rows of banks.

read_db $::env(BAD_IN)
set block [ord::get_db_block]
set channel [ord::microns_to_dbu 14.0]

foreach {west east} {u_bank0 u_bank1 u_bank2 u_bank3} {
  set west_right [[[$block findInst $west] getBBox] xMax]
  set bank [$block findInst $east]
  lassign [$bank getLocation] x y
  set shift [expr {$west_right + $channel - [[$bank getBBox] xMin]}]
  $bank setPlacementStatus PLACED
  $bank setLocation [expr {$x + $shift}] $y
  $bank setPlacementStatus FIRM
}

write_db $::env(BAD_OUT)
