# ============================================================================
# make_bad.tcl : bank database with its LVT cells swapped to SLVT
# ============================================================================

# Every LVT logic cell of the bank takes the SLVT master of the same function
# and size, which puts well over a third of the bank's cells in SLVT. The
# share check must fail on the bank and on the whole design.

read_db $::env(BAD_IN)
set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> base] || [regexp {^TAPCELL} $name]} {
    continue
  }
  set fast [$db findMaster ${base}_ASAP7_75t_SL]
  if {$fast ne "NULL" && [$inst swapMaster $fast]} {
    incr swapped
  }
}
puts "$swapped cells swapped to SLVT"

write_db $::env(BAD_OUT)
