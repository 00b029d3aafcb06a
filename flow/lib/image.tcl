# ============================================================================
# image.tcl : picture of a placed or routed level
# ============================================================================

# Display controls work only in the GUI, which writes no image offscreen.
# The supply straps and pins are therefore dropped from the session's copy
# of the database, so that the cells and macros show through.

read_db $::env(IMAGE_ODB)

foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      odb::dbBTerm_destroy $bterm
    }
  }
}

set box [[ord::get_db_block] getBBox]
set extent [ord::dbu_to_microns [expr {max([$box getDX], [$box getDY])}]]
save_image -resolution [expr {$extent / 1200.0}] $::env(IMAGE_FILE)
