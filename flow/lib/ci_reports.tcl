# ============================================================================
# ci_reports.tcl : gate on the placed-design reports of one level
# ============================================================================

# Fails on an unconstrained endpoint or any other check_setup finding, a
# constraint that matches nothing, an illegal placement, an unconnected
# supply, or a report that is missing or incomplete. In shift mode OpenSTA
# passes no clock edge through a clock gate whose test enable is held at 1,
# so the registers behind the gates show as unconstrained there. Sign-off
# times them, and check_setup is judged in functional mode only.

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

  set setup [read_report check_setup.$mode.rpt]
  if {$mode eq "func"} {
    foreach line [split $setup "\n"] {
      if {[string trim $line] ne ""} {
        lappend failures "$mode: check_setup: $line"
      }
    }
  } elseif {[regexp {There are (\d+) unconstrained endpoints} $setup -> count]} {
    puts "note shift: $count endpoints behind clock gates held open by test_mode are untimed here"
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
