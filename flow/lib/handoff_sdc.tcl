# ============================================================================
# handoff_sdc.tcl : mode constraints resolved on the final layout
# ============================================================================

set design   $::env(DESIGN_NAME)
set mode     $::env(HANDOFF_MODE)
set sdc_file $::env(HANDOFF_SDC)
set view_dir $::env(HANDOFF_DIR)
set corners  {slow typical fast}

source $::env(PLATFORM_TCL)
define_corners {*}$corners
foreach corner $corners {
  foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(HANDOFF_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(HANDOFF_SPEF_$corner)
}

# at_mean_arrival picks its reference register on the propagated tree
set ::clock_tree_built 1
source $sdc_file

set raw_file $::env(RESULTS_DIR)/${design}_${mode}_raw.sdc
write_sdc -no_timestamp $raw_file

# Exceptions after the last port delay leave no arrivals until the next
# timing update
worst_slack -max

# ----------------------------------------------------------------------------
# Reference pins to plain delays
# ----------------------------------------------------------------------------

# Clock latency in ps of every propagated path of one clock edge at a pin,
# by corner
proc reference_latencies {pin clock edge side} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator $edge $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ (\S+) \S+ (\S+) [v^] \(clock prop\)} [$path tag] -> corner path_clock]} continue
    if {$path_clock ne $clock} continue
    set latency [expr {[$path arrival] - [[sta::find_clock $clock] time $edge]}]
    dict lappend found $corner [sta::time_sta_ui $latency]
  }
  $paths finish
  return $found
}

# An input delay becomes its budget plus the clock latency at the
# reference register at the file's corner. An output delay becomes its
# budget minus that latency, because the latency moves the required time
# and the port's own clock has none. Where several clock paths reach the
# register, the latency is the one that the tool times against: the latest
# for an input's max and an output's min delay, the earliest for the other
# two.
set pattern {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]*)\}\](.*)$}
set channel [open $raw_file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel
foreach corner $corners {
  set text($corner) {}
}
set latencies {}
set references {}
set resolved 0
foreach line $lines {
  if {![regexp $pattern $line -> command direction budget options name ports]} {
    foreach corner $corners {
      lappend text($corner) $line
    }
    continue
  }
  if {![regexp {\-clock \[get_clocks \{([^\}]*)\}\]} $options -> clock]} {
    utl::error FLW 9611 "handoff: no clock in $line"
  }
  set edge [expr {[string match *-clock_fall* $options] ? "fall" : "rise"}]
  set sides {}
  foreach side {min max} {
    if {[regexp " -$side\\M" " $options"]} {
      lappend sides $side
    }
  }
  if {[llength $sides] == 0} {
    set sides {min max}
  }
  set pin [get_pins $name]
  dict set references $clock $name
  foreach side $sides {
    set key [list $name $clock $edge $side]
    if {![dict exists $latencies $key]} {
      dict set latencies $key [reference_latencies $pin $clock $edge $side]
    }
    set pick [expr {($direction eq "input") == ($side eq "max") ? "max" : "min"}]
    set side_option [expr {[llength $sides] == 2 ? " -$side" : ""}]
    foreach corner $corners {
      if {![dict exists $latencies $key $corner]} {
        utl::error FLW 9612 "handoff: no $side $edge arrival of $clock at $name at the $corner corner"
      }
      set latency [tcl::mathfunc::$pick {*}[dict get $latencies $key $corner]]
      if {$direction eq "output"} {
        set latency [expr {-$latency}]
      }
      set delay [format %.4f [expr {$budget + $latency}]]
      lappend text($corner) "$command $delay $options$side_option$ports"
    }
  }
  incr resolved
}

# ----------------------------------------------------------------------------
# One file a corner
# ----------------------------------------------------------------------------

foreach corner $corners {
  set body [join $text($corner) \n]
  if {[regexp -line {\-reference_pin|^\s*source\M} $body match]} {
    utl::error FLW 9613 "handoff: $match left in the $corner constraints of $design, mode $mode"
  }
  set view_file $view_dir/${design}_${mode}_${corner}.sdc
  set channel [open $view_file w]
  puts $channel "# [file tail $view_file] : written by flow/lib/handoff_sdc.tcl from $sdc_file"
  puts $channel "# Port delays hold the $corner corner's clock latency at these registers of the final layout:"
  dict for {clock name} $references {
    puts $channel [format "#   %-6s %s" $clock $name]
  }
  puts $channel $body
  close $channel
}
utl::info FLW 9614 "handoff: $resolved port delays of $design, mode $mode, resolved at [llength $corners] corners"
