# ============================================================================
# pins.tcl : arf_bank ports along the inner end of the south edge
# ============================================================================

# Every port sits on M3 within the east 80 um of the south (port) edge,
# the end nearest the die centre in all four placements. The clock pin is at
# the south-east corner.

set pin_span_um 80.0

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_right [ord::dbu_to_microns [$die xMax]]

set port_names {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getName] ne "clk"} {
    lappend port_names [$bterm getName]
  }
}

place_pin -pin_name clk -layer M3 -location [list [expr {$die_right - 0.5}] 0] -force_to_die_boundary

set_io_pin_constraint -pin_names $port_names \
  -region bottom:[expr {$die_right - $pin_span_um}]-[expr {$die_right - 1.0}]
