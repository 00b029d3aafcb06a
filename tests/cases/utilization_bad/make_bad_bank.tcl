# ============================================================================
# make_bad_bank.tcl : bank database on the previous, taller outline
# ============================================================================

# Nine rows go on above the core, which gives the 276 rows and the die of the
# first full pass. The same cells then fill about 50% of the core, so the
# utilization check must fail on the bank.

read_db $::env(BAD_IN)
set block [ord::get_db_block]

set rows [$block getRows]
set top_row [lindex $rows 0]
foreach row $rows {
  if {[lindex [$row getOrigin] 1] > [lindex [$top_row getOrigin] 1]} {
    set top_row $row
  }
}
set site   [$top_row getSite]
set height [$site getHeight]
lassign [$top_row getOrigin] x y
set orient [$top_row getOrient]
set extra_rows 9

for {set index 1} {$index <= $extra_rows} {incr index} {
  set orient [expr {$orient eq "R0" ? "MX" : "R0"}]
  odb::dbRow_create $block extra_row_$index $site $x [expr {$y + $index * $height}] \
    $orient HORIZONTAL [$top_row getSiteCount] [$site getWidth]
}

set die [$block getDieArea]
set taller [odb::Rect]
$taller init [$die xMin] [$die yMin] [$die xMax] [expr {[$die yMax] + $extra_rows * $height}]
$block setDieArea $taller

set core [$block getCoreArea]
set taller_core [odb::Rect]
$taller_core init [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] + $extra_rows * $height}]
$block setCoreArea $taller_core

write_db $::env(BAD_OUT)
