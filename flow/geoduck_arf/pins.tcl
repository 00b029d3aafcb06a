# ============================================================================
# pins.tcl : geoduck_arf ports by edge
# ============================================================================

# Accumulate ports on the west end of the band, writeback request and rows
# on its east end, and APB, clocks, resets and scan in the north channel.

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

set bank_height [ord::dbu_to_microns [[[$block findInst u_bank0] getMaster] getHeight]]
set bank_width  [ord::dbu_to_microns [[[$block findInst u_bank0] getMaster] getWidth]]
set core [$block getCoreArea]
set band_bottom [expr {[ord::dbu_to_microns [$core yMin]] + $bank_height + 2.0}]
set band_top    [expr {[ord::dbu_to_microns [$core yMax]] - $bank_height - 2.0}]
set channel_left  [expr {[ord::dbu_to_microns [$core xMin]] + $bank_width + 0.3}]
set channel_right [expr {[ord::dbu_to_microns [$core xMax]] - $bank_width - 0.3}]

set accumulate {}
set writeback  {}
set control    {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  } elseif {[string match acc* $name]} {
    lappend accumulate $name
  } elseif {[string match wbreq_* $name] || [string match wbrow_* $name]} {
    lappend writeback $name
  } else {
    lappend control $name
  }
}

set_io_pin_constraint -pin_names $accumulate -region left:$band_bottom-$band_top
set_io_pin_constraint -pin_names $writeback  -region right:$band_bottom-$band_top
set_io_pin_constraint -pin_names $control    -region top:$channel_left-$channel_right

# The clock pins go on M7 in the middle of the channel. Their wires run 78 um
# down the channel to the port buffers, and on M5 the clk port buffer's
# input read 59.9 ps against the 60 ps limit at SS, with pclk on M7 at
# 50.4 ps (run R16). The pin placer puts its pins on every other track, so
# each clock pin goes on an even track of the layer's grid too. A clock pin
# on an odd track left a spacing marker to each neighbour (run R21).
set clock_layer [[ord::get_db_tech] findLayer M7]
set clock_pin_size [list [ord::dbu_to_microns [$clock_layer getWidth]] 0.069]
foreach grid [$block getTrackGrids] {
  if {[$grid getTechLayer] eq $clock_layer} {
    lassign [$grid getGridPatternX 0] track_origin track_count track_step
  }
}
set channel_middle [ord::microns_to_dbu [expr {($channel_left + $channel_right) / 2}]]
foreach {pin offset} {clk -1.0 pclk 1.0} {
  set track [expr {round(($channel_middle + [ord::microns_to_dbu $offset] - $track_origin) / (2.0 * $track_step)) * 2}]
  set x [ord::dbu_to_microns [expr {$track_origin + $track * $track_step}]]
  place_pin -pin_name $pin -layer M7 -location [list $x $die_top] \
    -pin_size $clock_pin_size -force_to_die_boundary
}
