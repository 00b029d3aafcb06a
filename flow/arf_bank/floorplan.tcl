# ============================================================================
# floorplan.tcl : arf_bank macro stacks along the outer edge
# ============================================================================

source flow/lib/floorplan.tcl

# ----------------------------------------------------------------------------
# Macro stacks
# ----------------------------------------------------------------------------

# Four mirrored pairs of lane stacks share the core width. Lane 2p stands at
# the west end of pair p (MY) and lane 2p+1 at its east end (R0), so both pin
# edges face the pair's logic channel. Each stack is a 128x64 flush with the
# north core edge above the 32x46 of its lane, both aligned on the pin edge.
# Macro origins are on a 0.048 um grid in y, so the M4 pins sit on M4 tracks.

lassign [::floorplan::core] core_left core_bottom core_right core_top
set pair_pitch [expr {($core_right - $core_left) / 4.0}]

foreach wide [::floorplan::insts_of fakeregfile_128x64] {
  set lane [::floorplan::index_of $wide g_lane]
  set int ""
  foreach candidate [::floorplan::insts_of fakeregfile_32x46] {
    if {[::floorplan::index_of $candidate g_lane] == $lane} {
      set int $candidate
    }
  }
  if {$int eq ""} {
    utl::error FLW 9131 "floorplan: lane $lane has no 32x46 register file"
  }

  lassign [::floorplan::size $wide] wide_width wide_height
  lassign [::floorplan::size $int]  int_width  int_height
  set pair     [expr {$lane / 2}]
  set y_wide   [::floorplan::snap [expr {$core_top - $wide_height}] 0.048]
  set y_int    [expr {$y_wide - $int_height}]

  if {$lane % 2 == 0} {
    set orient MY
    set x_wide [::floorplan::snap [expr {$core_left + $pair * $pair_pitch}] 0.054]
    set x_int  [expr {$x_wide + $wide_width - $int_width}]
    set notch  [list $x_wide $y_int $x_int [expr {$y_int + $int_height}]]
  } else {
    set orient R0
    set x_wide [::floorplan::snap [expr {$core_left + ($pair + 1) * $pair_pitch - $wide_width}] 0.054]
    set x_int  $x_wide
    set notch  [list [expr {$x_int + $int_width}] $y_int [expr {$x_wide + $wide_width}] [expr {$y_int + $int_height}]]
  }

  ::floorplan::place $wide $x_wide $y_wide $orient
  ::floorplan::place $int  $x_int  $y_int  $orient

  # Keep-out behind the narrower 32x46
  ::floorplan::hard_blockage {*}$notch
}
