# ============================================================================
# floorplan.tcl : geoduck_arf banks, staging buffers and channels
# ============================================================================

source flow/lib/floorplan.tcl

set block [ord::get_db_block]
lassign [::floorplan::core] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------

# One bank in each corner, mirrored so that every port edge faces the band
# and every pin span ends near the die centre. A bank mirrored in x has its
# pins, all on M3, on the top's M3 tracks only where its origin plus its
# width is 18 nm past a multiple of the 36 nm pitch (twice the 9 nm track
# offset), so the east banks stand up to 36 nm inside the core's east edge.
# Pins off the tracks by 6 to 18 nm left some pins of the mirrored banks
# without an access point (DRT-0073).
set m3_pitch 0.036
set m3_mirror_residue 0.018
set corners {
  u_bank0 {R0   west north}
  u_bank1 {MY   east north}
  u_bank2 {MX   west south}
  u_bank3 {R180 east south}
}

foreach {name place} $corners {
  set bank [$block findInst $name]
  if {$bank eq "NULL"} {
    utl::error FLW 9141 "floorplan: no bank $name"
  }
  lassign $place orient side end
  lassign [::floorplan::size $bank] bank_width bank_height
  if {$side eq "west"} {
    set x $core_left
  } else {
    set right [expr {[::floorplan::snap [expr {$core_right - $m3_mirror_residue}] $m3_pitch] + $m3_mirror_residue}]
    set x [expr {$right - $bank_width}]
  }
  set y [expr {$end eq "south" ? $core_bottom : $core_top - $bank_height}]
  ::floorplan::place $bank $x $y $orient
}

lassign [::floorplan::size [$block findInst u_bank0]] bank_width bank_height
set band_bottom [expr {$core_bottom + $bank_height}]
set band_top    [expr {$core_top - $bank_height}]

# ----------------------------------------------------------------------------
# Plain channels
# ----------------------------------------------------------------------------

# The plain channel between the bank columns carries wires only
set channel_left  [expr {$core_left + $bank_width}]
set channel_right [expr {$core_right - $bank_width}]
::floorplan::hard_blockage $channel_left $band_top $channel_right $core_top
::floorplan::hard_blockage $channel_left $core_bottom $channel_right $band_bottom

# ----------------------------------------------------------------------------
# Staging buffers
# ----------------------------------------------------------------------------

# Both stand at the east end of the band, one above the other, pins west
# toward the converters. The strip east of them keeps 16.2 um of rows for
# the row output registers. A 0.96 um gap between them keeps the upper
# buffer's lowest pin clear of the lower one's obstruction (an M4 spacing
# marker when they abutted, run R5).
set east_strip_um 16.2
set ram_gap_um    0.96

foreach ram [::floorplan::insts_of fakeram7_64x256] {
  set buffer [::floorplan::index_of $ram g_buffer]
  lassign [::floorplan::size $ram] ram_width ram_height
  set x [::floorplan::snap [expr {$core_right - $east_strip_um - $ram_width}] 0.054]
  set stack_bottom [::floorplan::snap \
    [expr {($band_bottom + $band_top - $ram_gap_um) / 2.0 - $ram_height}] 0.048]
  ::floorplan::place $ram $x [expr {$stack_bottom + $buffer * ($ram_height + $ram_gap_um)}] R0
}
