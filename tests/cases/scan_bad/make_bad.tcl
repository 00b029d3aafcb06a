# ============================================================================
# make_bad.tcl : bank netlist with two broken scan chains
# ============================================================================

# Usage: tclsh make_bad.tcl CHAINS_TXT NETLIST_IN NETLIST_OUT
# Chain 1 loses the scan input of its 200th flop, which is tied low, and the
# 300th flop of chain 2 has its scan enable tied low, so it captures its
# functional input in shift mode. The trace must fail on chain 1 and the
# simulation on chain 2.

lassign $argv chains_file netlist_in netlist_out

set handle [open $chains_file r]
set members {}
foreach line [split [read $handle] \n] {
  if {[regexp {^[0-9]+ } $line]} {
    dict set members [lindex $line 0] [lrange $line 1 end]
  }
}
close $handle

set handle [open $netlist_in r]
set text [read $handle]
close $handle

proc tie_pin {text inst pin} {
  set start [string first " \\$inst " $text]
  if {$start < 0} {
    set start [string first " $inst (" $text]
  }
  if {$start < 0} {
    error "no instance $inst"
  }
  set stop [string first ";" $text $start]
  set statement [string range $text $start $stop]
  if {![regsub "\\.$pin\\(\[^)\]*\\)" $statement ".$pin\(1'b0\)" statement]} {
    error "no pin $pin on $inst"
  }
  return [string replace $text $start $stop $statement]
}

set text [tie_pin $text [lindex [dict get $members 1] 199] SI]
set text [tie_pin $text [lindex [dict get $members 2] 299] SE]

set handle [open $netlist_out w]
puts -nonewline $handle $text
close $handle
