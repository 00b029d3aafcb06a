# ============================================================================
# estimate_spef.tcl : netlist and placement parasitics of a level
# ============================================================================

set spef_file $::env(ESTIMATE_SPEF)

# The kit's libraries repeat a timing group on an output port
sta::suppress_msg 1212

foreach lib $::env(ESTIMATE_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(ESTIMATE_ODB)

# The clock nets take the clock wire RC only where the timer sees a clock
read_sdc $::env(ESTIMATE_SDC)

# ----------------------------------------------------------------------------
# Wire RC
# ----------------------------------------------------------------------------

source $::env(ESTIMATE_RC)

# The clock step's scripts may set their own clock or signal wire RC. Only
# those lines are taken, because the scripts also change the database.
foreach script $::env(ESTIMATE_CLOCK_SCRIPTS) {
  set channel [open $script]
  set lines [split [read $channel] \n]
  close $channel
  foreach line $lines {
    if {[regexp {^\s*set_wire_rc\s} $line]} {
      puts "wire RC of $script: [string trim $line]"
      eval $line
    }
  }
}

# ----------------------------------------------------------------------------
# Netlist
# ----------------------------------------------------------------------------

# Taps and other cells without a signal pin have no timing view
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ESTIMATE_NETLIST)

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Written after the netlist, so that the SPEF is the newer file
file delete -force $spef_file
estimate_parasitics -placement -spef_file $spef_file
if {![file exists $spef_file] || [file size $spef_file] == 0} {
  puts "ESTIMATE ERROR: no parasitics written from $::env(ESTIMATE_ODB)"
  exit 1
}
