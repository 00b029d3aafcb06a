# ============================================================================
# flat_timing.tcl : top and banks timed flat, one mode and corner
# ============================================================================

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set sdc_file   $::env(FLAT_SDC)
file mkdir $report_dir

# Development switches, for netlists that have no parasitics or clock tree
# yet. Every summary line then carries the estimate.
set no_spef      [expr {[info exists ::env(FLAT_TIMING_NO_SPEF)] && $::env(FLAT_TIMING_NO_SPEF) eq "1"}]
set ideal_clocks [expr {[info exists ::env(FLAT_TIMING_IDEAL_CLOCKS)] && $::env(FLAT_TIMING_IDEAL_CLOCKS) eq "1"}]
set estimates {}
if {$no_spef} {
  lappend estimates "ESTIMATE, no parasitics"
}
if {$ideal_clocks} {
  lappend estimates "ESTIMATE, ideal clocks"
}
set tag [join $estimates "; "]

proc stop {message} {
  global mode corner
  puts "FLAT ERROR $mode $corner: $message"
  exit 2
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set netlists [dict create geoduck_arf $::env(FLAT_TOP_NETLIST) arf_bank $::env(FLAT_BANK_NETLIST)]
set spefs    [dict create geoduck_arf $::env(FLAT_TOP_SPEF)    arf_bank $::env(FLAT_BANK_SPEF)]

set libraries $::env(FLAT_LIB_FILES)
if {![llength $libraries]} {
  stop "no Liberty files for the $corner corner"
}
foreach file [concat $libraries [dict values $netlists] [list $sdc_file]] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# A SPEF must belong to its level and be newer than the netlist it annotates
if {!$no_spef} {
  dict for {level spef} $spefs {
    if {![file readable $spef]} {
      stop "missing SPEF $spef of $level (FLAT_TIMING_NO_SPEF=1 times without parasitics, for development only)"
    }
    set channel [open $spef]
    set header [read $channel 4096]
    close $channel
    if {![regexp -line {^\*DESIGN\s+"([^"]+)"} $header -> design] || $design ne $level} {
      stop "$spef is not a SPEF of $level"
    }
    if {[file mtime $spef] < [file mtime [dict get $netlists $level]]} {
      stop "$spef is older than [dict get $netlists $level]"
    }
  }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The kit's libraries repeat a timing group on an output port
sta::suppress_msg 1212

# Standard cells first, so that the session keeps their ps and fF units
foreach lib $libraries {
  read_liberty $lib
}

# The bank is linked from its netlist, never from its timing model
read_verilog [dict get $netlists arf_bank]
read_verilog [dict get $netlists geoduck_arf]
link_design -no_black_boxes geoduck_arf

set banks {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "arf_bank"} {
    if {![get_property $cell is_hierarchical]} {
      stop "[get_full_name $cell] is linked to a library cell, not to the bank netlist"
    }
    lappend banks [get_full_name $cell]
  }
}
if {![llength $banks]} {
  stop "no instance of arf_bank in the top netlist"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top is read first. Each bank's port nets are joined to the top's nets,
# and a later read of the top would replace the joined networks.
set annotation_file $report_dir/annotation.rpt
if {$no_spef} {
  set channel [open $annotation_file w]
  puts $channel "no SPEF read, ESTIMATE, no parasitics"
  close $channel
} else {
  if {[catch {read_spef [dict get $spefs geoduck_arf]} message]} {
    stop "read_spef [dict get $spefs geoduck_arf]: $message"
  }
  foreach bank $banks {
    if {[catch {read_spef -path $bank [dict get $spefs arf_bank]} message]} {
      stop "read_spef -path $bank [dict get $spefs arf_bank]: $message"
    }
  }

  with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
  set channel [open $annotation_file w]
  puts $channel $annotation
  close $channel

  # Outputs that drive nothing, such as floating ports and the tree's dummy
  # loads, have no net in the layout, so only drivers with a load count
  set unannotated {}
  set partial ""
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> partial]} {
      set section partial
    } elseif {$section eq "unannotated" && [regexp {^ (\S.*)$} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        lappend unannotated $name
        continue
      }
      set loads 0
      set connected [$pin connected_pin_iterator]
      while {[$connected has_next]} {
        if {[$connected next] ne $pin} {
          incr loads
        }
      }
      $connected finish
      if {$loads} {
        lappend unannotated $name
      }
    }
  }
  if {$partial eq ""} {
    stop "report_parasitic_annotation gave no counts, see $annotation_file"
  }
  if {[llength $unannotated] || $partial} {
    stop "[llength $unannotated] driven nets without parasitics and $partial partly annotated\
          (first [lrange $unannotated 0 4]), see $annotation_file"
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The port budgets count from the mean clock arrival of the tree
if {!$ideal_clocks} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {!$ideal_clocks} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# A register that no clock reaches would drop out of every check
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![sta::is_clock $pin]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] register clock pins without a clock, first [lrange $unclocked 0 4]"
}

set top_registers  {}
set bank_registers {}
foreach register [all_registers] {
  if {[lsearch -exact $banks [lindex [split [get_full_name $register] /] 0]] >= 0} {
    lappend bank_registers $register
  } else {
    lappend top_registers $register
  }
}

set scopes [dict create \
  all         {} \
  into_bank   [list -from $top_registers -to $bank_registers] \
  out_of_bank [list -from $bank_registers -to $top_registers]]

# Setup is signed off at the slow corner, hold at both
set checks [dict create slow {setup max hold min} fast {hold min}]
if {![dict exists $checks $corner]} {
  stop "no checks are defined for the $corner corner"
}

set path_file $report_dir/paths.rpt
set channel [open $path_file w]
puts $channel "flat timing, mode $mode, corner $corner[expr {$tag eq "" ? "" : ", $tag"}]"
puts $channel "top      [dict get $netlists geoduck_arf]"
puts $channel "bank     [dict get $netlists arf_bank] as [join $banks {, }]"
puts $channel "SPEF     [expr {$no_spef ? "none" : [join [dict values $spefs] {, }]}]"
puts $channel "SDC      $sdc_file"
puts $channel "Liberty  [join $libraries "\n         "]"
close $channel

set rows {}
set failures 0
dict for {check min_max} [dict get $checks $corner] {
  dict for {scope points} $scopes {
    if {$scope eq "all"} {
      set worst [sta::time_sta_ui [sta::worst_slack_cmd $min_max]]
      set total [sta::time_sta_ui [sta::total_negative_slack_cmd $min_max]]
      set violators [sta::endpoint_violation_count $min_max]
    } else {
      # Shift mode times no functional path, so a scope can be empty
      set ends [find_timing_paths -path_delay $min_max {*}$points \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30]
      set slacks [lmap end $ends {sta::time_sta_ui [$end slack]}]
      set worst [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : "none"}]
      set total 0.0
      set violators 0
      foreach slack $slacks {
        if {$slack < 0} {
          set total [expr {$total + $slack}]
          incr violators
        }
      }
    }
    lappend rows [list $check $scope $worst $total $violators]
    if {$worst ne "none" && $worst < 0} {
      puts [format "FLAT FAIL %s %s %s %s: WNS %.1f ps, TNS %.1f ps, %d endpoints%s" \
        $mode $corner $check $scope $worst $total $violators [expr {$tag eq "" ? "" : ", $tag"}]]
      incr failures
    }

    # Worst paths, in full with the clock paths
    set title "$check, $scope"
    if {$tag ne ""} {
      set title "$title, $tag"
    }
    set channel [open $path_file a]
    puts $channel "\n[string repeat = 78]\n$title\n[string repeat = 78]"
    close $channel
    report_checks -path_delay $min_max {*}$points -group_path_count [expr {$scope eq "all" ? 5 : 3}] \
      -endpoint_path_count 1 -format full_clock_expanded -fields {slew cap input_pin fanout} \
      -digits 1 >> $path_file
  }
}

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $report_dir/summary.txt w]
foreach row $rows {
  lassign $row check scope worst total violators
  if {$worst eq "none"} {
    set line [format "%-6s %-6s %-6s %-12s %9s %11s %9s" $mode $corner $check $scope none - -]
  } else {
    set line [format "%-6s %-6s %-6s %-12s %9.1f %11.1f %9d" $mode $corner $check $scope $worst $total $violators]
  }
  if {$tag ne ""} {
    set line "$line   $tag"
  }
  puts $summary $line
}
close $summary

puts "FLAT RESULT $mode $corner [expr {$failures ? "FAIL" : "PASS"}][expr {$tag eq "" ? "" : ", $tag"}]"
exit [expr {$failures ? 1 : 0}]
