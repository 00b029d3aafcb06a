# ============================================================================
# ci_reports.tcl : gate on the placed-design reports of one level
# ============================================================================

# Fails on any line of OpenSTA's check_setup report in either mode (an
# unconstrained endpoint, an unclocked register, an input without a delay,
# a loop), a warning while the constraints are read (such as a constraint
# that matches nothing), an illegal placement, an unconnected supply, or a
# report that is missing or incomplete. The report sessions time both modes
# on the clock gate Liberty copies, so that the registers behind the gates
# stay clocked while test_mode holds the gates open.

set checks_dir [lindex $argv 0]
set failures {}

proc read_report {name} {
  global checks_dir failures
  set path [file join $checks_dir $name]
  if {![file isfile $path]} {
    lappend failures "missing report $path"
    return ""
  }
  set channel [open $path r]
  set text [read $channel]
  close $channel
  return $text
}

foreach mode {func shift} {
  set log [read_report session.$mode.log]
  if {[string first "REPORT done" $log] < 0} {
    lappend failures "$mode: report session did not finish"
  }

  # Warnings while the constraints are read, such as an object not found
  if {[regexp {REPORT reading[^\n]*\n(.*)REPORT constraints read} $log -> reading]} {
    foreach line [split $reading "\n"] {
      if {[regexp {\[(WARNING|ERROR) STA-} $line]} {
        lappend failures "$mode: $line"
      }
    }
  } else {
    lappend failures "$mode: constraints were not read"
  }

  foreach line [split [read_report check_setup.$mode.rpt] "\n"] {
    if {[string trim $line] ne ""} {
      lappend failures "$mode: check_setup: $line"
    }
  }
}

if {![regexp {check_placement clean} [read_report check_placement.rpt]]} {
  lappend failures "check_placement is not clean"
}

set grid [read_report check_power_grid.rpt]
foreach net {VDD VSS} {
  if {![regexp "check_power_grid $net connected" $grid]} {
    lappend failures "supply $net is not connected"
  }
}

foreach failure [lrange $failures 0 19] {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  puts "ci reports: [llength $failures] failures"
  exit 1
}
puts "ci reports: clean"
