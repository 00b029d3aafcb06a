# ============================================================================
# make_bad.tcl : top netlist with one skid-buffer reset tied off
# ============================================================================

# Usage: tclsh make_bad.tcl NETLIST_IN NETLIST_OUT
# The gate-level twin of the RTL bad case. The gates from the core reset to
# the D input of u_skid0.valid1 are copied and the reset input of the copy is
# tied inactive, so the flag powers up unknown and acc0_ready with it. The
# core reset is the QN net of u_reset_ctrl.core_rst_n, followed through
# buffers and inverters.

lassign $argv netlist_in netlist_out

set target_pattern {^u_skid0\.valid1\$}
set source_pattern {^u_reset_ctrl\.core_rst_n\$}
set output_pins    {Y QN Q GCLK CON SN H L}
set search_depth   4

proc fail {message} {
  puts "MAKE_BAD ERROR $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Read
# ----------------------------------------------------------------------------

set handle [open $netlist_in r]
set text [read $handle]
close $handle

# Cells of the kit only, one statement each. Escaped names lose their
# backslash and trailing space.
set masters [dict create]
set pins    [dict create]
set driver  [dict create]
set loads   [dict create]
foreach statement [split $text ";"] {
  if {![regexp {^\s*(\S+_ASAP7_75t_(?:R|L|SL))\s+\\?(\S+)\s*\((.*)\)\s*$} $statement -> master inst body]} {
    continue
  }
  dict set masters $inst $master
  foreach {-> pin net} [regexp -all -inline {\.(\w+)\(\s*\\?([^()\s]+)\s*\)} $body] {
    dict set pins $inst $pin $net
    if {$pin in $output_pins} {
      dict set driver $net [list $inst $pin]
    } else {
      dict lappend loads $net [list $inst $pin]
    }
  }
}
if {[dict size $masters] == 0} {
  fail "no cells read from $netlist_in"
}
if {[regexp -all -line {^module } $text] != 1} {
  fail "$netlist_in holds more than the top module"
}

proc find_inst {pattern} {
  set found [lsearch -all -inline -regexp [dict keys $::masters] $pattern]
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

# ----------------------------------------------------------------------------
# Reset nets
# ----------------------------------------------------------------------------

# Each net maps to the level it has while the core is in reset
set source [find_inst $source_pattern]
set reset_level [dict create [dict get $pins $source QN] 1]
set queue [dict keys $reset_level]
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  if {![dict exists $loads $net]} {
    continue
  }
  foreach load [dict get $loads $net] {
    lassign $load inst pin
    set master [dict get $masters $inst]
    if {$pin ne "A" || ![regexp {^(BUF|HB|CKBUF|INV|CKINV)} $master -> kind]} {
      continue
    }
    set out [dict get $pins $inst Y]
    if {[dict exists $reset_level $out]} {
      continue
    }
    set level [dict get $reset_level $net]
    if {[string match *INV $kind]} {
      set level [expr {!$level}]
    }
    dict set reset_level $out $level
    lappend queue $out
  }
}

# ----------------------------------------------------------------------------
# Reset term of the target
# ----------------------------------------------------------------------------

# Breadth first from D, so the nearest gate with a reset input is taken
set target [find_inst $target_pattern]
set start [dict get $pins $target D]
set queue [list [list $start 0]]
set toward_d [dict create $start ""]
set hit {}
while {[llength $queue] > 0 && $hit eq ""} {
  lassign [lindex $queue 0] net depth
  set queue [lrange $queue 1 end]
  if {$depth >= $search_depth || ![dict exists $driver $net]} {
    continue
  }
  lassign [dict get $driver $net] gate
  if {[regexp {^(SDF|DFF|ICG)} [dict get $masters $gate]]} {
    continue
  }
  dict for {pin input} [dict get $pins $gate] {
    if {$pin in $output_pins} {
      continue
    }
    if {[dict exists $reset_level $input]} {
      set hit [list $gate $pin $input $net]
      break
    }
    if {![dict exists $toward_d $input]} {
      dict set toward_d $input $net
      lappend queue [list $input [expr {$depth + 1}]]
    }
  }
}
if {$hit eq ""} {
  fail "no reset input within $search_depth gates of $target D"
}
lassign $hit reset_gate reset_pin reset_net net

# ----------------------------------------------------------------------------
# Private copy of the reset term
# ----------------------------------------------------------------------------

# Synthesis may share the reset term with other registers (valid1 shares it
# with ready_q), so the gates from the reset term to D are copied, the copy
# of the first has its reset input tied inactive and the copies drive D
# alone. No other register loses its reset.
proc statement_of {inst} {
  set start [string first " \\$inst " $::text]
  if {$start < 0} {
    set start [string first " $inst (" $::text]
  }
  if {$start < 0} {
    fail "no instance $inst in the text"
  }
  set start [expr {[string last "\n" $::text $start] + 1}]
  return [string range $::text $start [string first ";" $::text $start]]
}

proc pin_pattern {pin net} {
  return "\\.$pin\\(\\s*\\\\?[string map {\\ \\\\ . \\. \[ \\\[ \] \\\] $ \\$} $net]\\s*\\)"
}

proc rewrite {statement pin net value} {
  if {[regsub [pin_pattern $pin $net] $statement ".$pin\($value\)" statement] != 1} {
    fail "pin $pin on $net not found in: $statement"
  }
  return $statement
}

set inactive [expr {[dict get $reset_level $reset_net] ? "1'b0" : "1'b1"}]
set wires {}
set copies {}
set previous {}
set index 0
set path {}
while {$net ne ""} {
  lassign [dict get $driver $net] gate out_pin
  set copy_net xprop_bad_net_$index
  set statement [statement_of $gate]
  regsub {^(\s*\S+\s+)(\\\S+ |\S+)} $statement "\\1xprop_bad_gate_$index " statement
  set statement [rewrite $statement $out_pin $net $copy_net]
  if {$previous eq ""} {
    set statement [rewrite $statement $reset_pin $reset_net $inactive]
  } else {
    lassign $previous previous_net previous_copy
    dict for {pin input} [dict get $pins $gate] {
      if {$input eq $previous_net} {
        set statement [rewrite $statement $pin $input $previous_copy]
      }
    }
  }
  lappend wires " wire $copy_net;"
  lappend copies $statement
  lappend path "$gate ([dict get $masters $gate])"
  set previous [list $net $copy_net]
  set net [dict get $toward_d $net]
  incr index
}

# ----------------------------------------------------------------------------
# Write
# ----------------------------------------------------------------------------

set flop [statement_of $target]
set flop_start [string first $flop $text]
set text [string replace $text $flop_start [expr {$flop_start + [string length $flop] - 1}] \
  [rewrite $flop D $start [lindex $previous 1]]]

set first_wire [string first "\n wire " $text]
set text [string replace $text $first_wire $first_wire "\n[join $wires \n]\n"]
set end [string last "\nendmodule" $text]
set text [string replace $text $end $end "\n[join $copies \n]\n"]

set handle [open $netlist_out w]
puts -nonewline $handle $text
close $handle

puts "MAKE_BAD $target: copied [join $path { -> }] in front of D,\
      pin $reset_pin of the first copy tied $inactive instead of $reset_net"
