# ============================================================================
# report_bank_inputs.tcl : top arrival at the banks' operation inputs
# ============================================================================

set mode       $::env(FLAT_MODE)
set corner     $::env(FLAT_CORNER)
set report_dir $::env(FLAT_REPORT_DIR)
set sdc_file   $::env(FLAT_SDC)
file mkdir $report_dir

# Level flat times both levels from their netlists, top reads the banks as
# their timing views, and bank times one bank alone against its own
# constraints
set level [expr {[info exists ::env(BANK_INPUTS_LEVEL)] ? $::env(BANK_INPUTS_LEVEL) : "flat"}]

proc stop {message} {
  global mode corner level
  puts "BANK INPUTS ERROR $level $mode $corner: $message"
  exit 2
}

if {$level ni {flat top bank}} {
  stop "BANK_INPUTS_LEVEL must be flat, top or bank"
}

# The earliest arrival matters at the fast corner and the latest at the slow
set sides [dict create fast min slow max]
if {![dict exists $sides $corner]} {
  stop "no side is defined for the $corner corner"
}
set side  [dict get $sides $corner]
set check [expr {$side eq "min" ? "hold" : "setup"}]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set netlists [dict create]
set spefs    [dict create]
if {$level ne "bank"} {
  dict set netlists geoduck_arf $::env(FLAT_TOP_NETLIST)
  dict set spefs    geoduck_arf $::env(FLAT_TOP_SPEF)
}
if {$level ne "top"} {
  dict set netlists arf_bank $::env(FLAT_BANK_NETLIST)
  dict set spefs    arf_bank $::env(FLAT_BANK_SPEF)
}

set libraries $::env(FLAT_LIB_FILES)
if {![llength $libraries]} {
  stop "no Liberty files for the $corner corner"
}
foreach file [concat $libraries [dict values $netlists] [dict values $spefs] [list $sdc_file]] {
  if {![file readable $file]} {
    stop "missing input $file"
  }
}

# ----------------------------------------------------------------------------
# Hold budget
# ----------------------------------------------------------------------------

# The flat design at FF judges every input against the bank's own minimum
# input delay of the mode
set judged [expr {$level eq "flat" && $side eq "min"}]

# The bank's constraints cannot be read into the flat design, so they run in
# a child interpreter that keeps each set_input_delay and ignores the other
# commands. There at_mean_arrival stands for the bank's mean clock arrival,
# which is also where the arrivals of this report count from.
proc read_input_delays {file} {
  set parser [interp create]
  $parser eval {
    set delays {}
    proc unknown {args} {}
    proc get_ports {args} {
      return [list ports [concat {*}[lsearch -all -inline -not -glob $args -*]]]
    }
    proc all_inputs {args} {
      return {ports *}
    }
    proc at_mean_arrival {clock} {
      return [list -clock $clock -reference_pin mean_arrival]
    }
    proc set_units {args} {
      if {"-time" in $args} {
        error "set_units -time is not read"
      }
    }
    proc set_input_delay {args} {
      lappend ::delays $args
    }
    rename source source_file
    proc source {file args} {
      if {[file extension $file] eq ".sdc"} {
        uplevel #0 [list source_file $file]
      }
    }
  }
  set failed [catch {$parser eval [list source_file $file]} message]
  set delays [expr {$failed ? {} : [$parser eval {set delays}]}]
  interp delete $parser
  if {$failed} {
    stop "$file could not be read for its input delays: $message"
  }

  # Minimum delays on ports: patterns, value, reference and other options
  set rules {}
  foreach delay $delays {
    set value ""
    set objects ""
    set side ""
    set reference ""
    set others {}
    for {set index 0} {$index < [llength $delay]} {incr index} {
      set word [lindex $delay $index]
      if {$word in {-min -max}} {
        set side $word
      } elseif {$word eq "-reference_pin"} {
        set reference [lindex $delay [incr index]]
      } elseif {$word eq "-clock"} {
        incr index
      } elseif {[string match -* $word] && ![string is double -strict $word]} {
        lappend others $word
      } elseif {$value eq ""} {
        set value $word
      } else {
        set objects $word
      }
    }
    if {$side ne "-max" && [lindex $objects 0] eq "ports"} {
      lappend rules [list [lindex $objects 1] $value $reference $others]
    }
  }
  return $rules
}

# The last minimum input delay whose pattern matches the port. OpenSTA
# matches only * and ? in port names, so brackets are literal.
proc budget_of {port rules file} {
  set found ""
  foreach rule $rules {
    lassign $rule patterns value reference others
    set matched 0
    foreach pattern $patterns {
      if {[string match [string map {\\ \\\\ [ \\[ ] \\]} $pattern] $port]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    if {[llength $others]} {
      stop "$file sets the minimum input delay on $port with [join $others], which is not read here"
    }
    if {$reference ne "mean_arrival"} {
      stop "the minimum input delay on $port in $file does not count from the bank's mean clock arrival"
    }
    if {![string is double -strict $value]} {
      stop "the minimum input delay on $port in $file is $value, not a number"
    }
    set found $value
  }
  if {$found eq ""} {
    stop "$file sets no minimum input delay on $port, so the port has no hold budget"
  }
  return $found
}

if {$judged} {
  if {![info exists ::env(BANK_INPUTS_BUDGET_SDC)] || $::env(BANK_INPUTS_BUDGET_SDC) eq ""} {
    stop "BANK_INPUTS_BUDGET_SDC names no bank constraints, so the hold budget is unknown"
  }
  set budget_sdc $::env(BANK_INPUTS_BUDGET_SDC)
  if {![file readable $budget_sdc]} {
    stop "missing bank constraints $budget_sdc"
  }
  set budget_rules [read_input_delays $budget_sdc]
}

# A SPEF must belong to its level and be newer than the netlist it annotates
dict for {design spef} $spefs {
  set channel [open $spef]
  set header [read $channel 4096]
  close $channel
  if {![regexp -line {^\*DESIGN\s+"([^"]+)"} $header -> name] || $name ne $design} {
    stop "$spef is not a SPEF of $design"
  }
  if {[file mtime $spef] < [file mtime [dict get $netlists $design]]} {
    stop "$spef is older than [dict get $netlists $design]"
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

# Sign-off times the bank alone in openroad on its database, where the mean
# clock arrival leaves out the memories. Standalone sta counts them, which
# moves the reference register of the bank's shift constraints onto a macro.
if {$level eq "bank" && [info commands ::ord::get_db] ne ""} {
  if {![info exists ::env(FLAT_BANK_ODB)] || ![file readable $::env(FLAT_BANK_ODB)]} {
    stop "openroad times the bank from its database, and FLAT_BANK_ODB names none"
  }
  read_db $::env(FLAT_BANK_ODB)
} else {
  dict for {design netlist} $netlists {
    read_verilog $netlist
  }
  if {$level eq "bank"} {
    link_design -no_black_boxes arf_bank
  } else {
    link_design -no_black_boxes geoduck_arf
  }
}

# The top must link each bank to the netlist (flat) or to the view (top)
set banks {}
if {$level eq "bank"} {
  set banks [list arf_bank]
} else {
  foreach cell [get_cells *] {
    if {[get_property $cell ref_name] ne "arf_bank"} {
      continue
    }
    set hierarchical [get_property $cell is_hierarchical]
    if {$level eq "flat" && !$hierarchical} {
      stop "[get_full_name $cell] is linked to a library cell, not to the bank netlist"
    }
    if {$level eq "top" && $hierarchical} {
      stop "[get_full_name $cell] is linked to a netlist, not to the bank's timing view"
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
if {[dict exists $spefs geoduck_arf]} {
  if {[catch {read_spef [dict get $spefs geoduck_arf]} message]} {
    stop "read_spef [dict get $spefs geoduck_arf]: $message"
  }
}
if {[dict exists $spefs arf_bank]} {
  foreach bank $banks {
    set path [expr {$level eq "bank" ? {} : [list -path $bank]}]
    if {[catch {read_spef {*}$path [dict get $spefs arf_bank]} message]} {
      stop "read_spef $path [dict get $spefs arf_bank]: $message"
    }
  }
}

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set channel [open $report_dir/annotation.rpt w]
puts $channel $annotation
close $channel

# Outputs that drive nothing have no net in the layout, so only drivers with
# a load count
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
  stop "report_parasitic_annotation gave no counts, see $report_dir/annotation.rpt"
}
if {[llength $unannotated] || $partial} {
  stop "[llength $unannotated] driven nets without parasitics and $partial partly annotated\
        (first [lrange $unannotated 0 4]), see $report_dir/annotation.rpt"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

set clock [sta::find_clock clk]
if {$clock eq "NULL"} {
  stop "$sdc_file creates no clock clk"
}

# ----------------------------------------------------------------------------
# Mean clock arrival
# ----------------------------------------------------------------------------

# Sign-off leaves the memories out of the mean, as they are LEF blocks there
set memories {}
foreach cell [get_lib_cells */*] {
  if {[get_property $cell is_memory]} {
    lappend memories [get_name $cell]
  }
}
set memories [lsort -unique $memories]

# The group of a register: its bank, or top
proc group_of {name} {
  global banks level
  if {$level eq "bank"} {
    return arf_bank
  }
  set head [lindex [split $name /] 0]
  return [expr {[lsearch -exact $banks $head] >= 0 ? $head : "top"}]
}

set means [dict create]
foreach {label skip} [list registers $memories with_memories {}] {
  set sums [dict create]
  set latencies [::clock_arrival::latencies $skip]
  if {![dict exists $latencies clk]} {
    stop "no register latency found on clk"
  }
  dict for {pin corners} [dict get $latencies clk] {
    set group [group_of [get_full_name $pin]]
    dict lappend sums $group [sta::time_sta_ui [lindex [dict values $corners] 0]]
  }
  dict for {group values} $sums {
    dict set means $label $group [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    dict set means count_$label $group [llength $values]
  }
}
set mean [dict get $means registers]

# A register without a clock edge drops out of the mean and of every path.
# With the kit's own sequential libraries, shift mode's test_mode of 1
# disables the clock gates' rising arc, and only ungated registers remain.
set clocked [dict create]
dict for {name pins} [::clock_arrival::latencies {}] {
  dict for {pin corners} $pins {
    dict set clocked [get_full_name $pin] 1
  }
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $clocked [get_full_name $pin]]} {
    lappend unclocked [get_full_name $pin]
  }
}
if {[llength $unclocked]} {
  stop "[llength $unclocked] register clock pins get no clock edge, first [lrange $unclocked 0 2]"
}

# The SDC's reference register and its early and late clock arrival. A -min
# input delay counts from the early one, a -max from the late one.
set references {}
foreach key [array names ::clock_arrival::chosen clk,*] {
  set pin $::clock_arrival::chosen($key)
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach limit {min max} {
    set found [::clock_arrival::edges $vertex rise $limit]
    set time [lindex [dict values $found] 0]
    lappend times [expr {$time eq "" ? "-" : [format %.1f [sta::time_sta_ui $time]]}]
  }
  lappend references [list [get_full_name $pin] {*}$times]
}

# ----------------------------------------------------------------------------
# Operation inputs
# ----------------------------------------------------------------------------

# Each input is timed at the pins where it enters a cell: in the flat design
# the bank's own loads of the port net, in the top the view's pin, and in the
# bank alone the port itself
set inputs [dict create]
set budgets [dict create]
set port_budgets [dict create]
foreach bank $banks {
  if {$level eq "bank"} {
    foreach port [get_ports {op_* rst_n}] {
      set pin [sta::get_port_pin_error port $port]
      dict set inputs $bank [get_full_name $port] [list $pin]
    }
    continue
  }
  foreach pin [get_pins -of_objects [get_cells $bank] -filter "direction == input"] {
    set name [get_full_name $pin]
    if {![regexp "^[string map {[ \\[ ] \\]} $bank]/(op_.*|rst_n)$" $name -> port]} {
      continue
    }
    if {$level eq "top"} {
      dict set inputs $bank $name [list $pin]
      continue
    }
    set loads {}
    set connected [$pin connected_pin_iterator]
    while {[$connected has_next]} {
      set other [$connected next]
      if {[$other is_leaf] && [$other is_load] && [string first $bank/ [get_full_name $other]] == 0} {
        lappend loads $other
      }
    }
    $connected finish
    if {![llength $loads]} {
      stop "$name drives no cell inside $bank"
    }
    dict set inputs $bank $name $loads
    if {$judged} {
      if {![dict exists $port_budgets $port]} {
        dict set port_budgets $port [budget_of $port $budget_rules $budget_sdc]
      }
      dict set budgets $name [dict get $port_budgets $port]
    }
  }
  if {![dict exists $inputs $bank]} {
    stop "no op_* or rst_n pins found on $bank"
  }
}

# ----------------------------------------------------------------------------
# Reference figures
# ----------------------------------------------------------------------------

set registers [dict create]
foreach register [all_registers] {
  dict set registers [get_full_name $register] [group_of [get_full_name $register]]
}

# Worst path from the top's registers into the banks, as flat timing scopes it
set into_bank ""
if {$level eq "flat"} {
  set top_registers  {}
  set bank_registers {}
  foreach register [all_registers] {
    if {[dict get $registers [get_full_name $register]] eq "top"} {
      lappend top_registers $register
    } else {
      lappend bank_registers $register
    }
  }
  set ends [find_timing_paths -path_delay $side -from $top_registers -to $bank_registers \
    -group_path_count 1 -endpoint_path_count 1 -slack_max 1e30]
  if {![llength $ends]} {
    stop "no $check path from the top's registers into the banks"
  }
  set worst [lindex $ends 0]
  foreach end $ends {
    if {[$end slack] < [$worst slack]} {
      set worst $end
    }
  }
  set into_bank [list [sta::time_sta_ui [$worst slack]] [get_full_name [$worst pin]]]
}

# ----------------------------------------------------------------------------
# Register-launched paths only
# ----------------------------------------------------------------------------

# Paths from the top's input ports (the scan inputs wired to the banks) and
# from the banks' own registers are cut, so that every arrival left at a bank
# input comes from a top register's clock pin. The bank alone keeps its input
# delays, which are what it is signed off against.
if {$level eq "flat"} {
  set bank_clock_pins {}
  foreach pin [all_registers -clock_pins] {
    if {[group_of [get_full_name $pin]] ne "top"} {
      lappend bank_clock_pins $pin
    }
  }
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -from $bank_clock_pins
} elseif {$level eq "top"} {
  set_false_path -from [all_inputs -no_clocks]
  set_false_path -from [get_pins [lmap bank $banks {string cat $bank /clk}]]
}

# Earliest or latest arrival on clk at a pin, from the edge that launched it,
# with its launch and the worst slack of the paths on clk through the pin
proc extreme_arrival {pin side} {
  global clock
  set best ""
  set best_path ""
  set slack ""
  set vertex [lindex [$pin vertices] 0]
  foreach rf {rise fall} {
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ \S+ \S+ (\S+) ([v^]) } [$path tag] -> name mark] || $name ne "clk"} {
        continue
      }
      set time [expr {[$path arrival] - [$clock time [expr {$mark eq "^" ? "rise" : "fall"}]]}]
      if {$best eq "" || ($side eq "min" ? $time < $best : $time > $best)} {
        set best $time
        set best_path $path
      }
      # A tag with no required time reports a slack of about 1e30 s
      set margin [$path slack]
      if {abs($margin) < 1e-3 && ($slack eq "" || $margin < $slack)} {
        set slack $margin
      }
    }
    $paths finish
  }
  if {$best eq ""} {
    return {}
  }
  set slack [expr {$slack eq "" ? "" : [sta::time_sta_ui $slack]}]
  return [list [sta::time_sta_ui $best] [launch_of $best_path] $slack]
}

# Path pins run from the end back to the clock source, so the first clock pin
# is the launching register's
proc launch_of {path} {
  global registers
  foreach pin [$path pins] {
    if {[sta::is_clock $pin]} {
      set name [get_full_name [$pin instance]]
      return [expr {[dict exists $registers $name] ? $name : "clock:$name"}]
    }
    if {[$pin is_top_level_port]} {
      return "port:[get_full_name $pin]"
    }
  }
  return "unknown"
}

# Hold buffers on the worst hold path through a bank input, and their delay.
# Repair names every buffer it adds for hold holdN.
proc hold_buffers {port} {
  with_output_to_variable text [list report_checks -path_delay min -through $port -format full -digits 3]
  if {[string match "*No paths found.*" $text]} {
    return {}
  }
  set count 0
  set delay 0.0
  set parsed 0
  foreach line [split $text \n] {
    if {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)\s+\((\S+)\)} $line -> step time name cell]} {
      incr parsed
      if {[regexp {^hold\d+/Y$} $name]} {
        incr count
        set delay [expr {$delay + $step}]
      }
    }
  }
  if {!$parsed || [string first "data arrival time" $text] < 0} {
    stop "no hold path parsed through [get_full_name $port]"
  }
  return [list $count $delay]
}

# Path slacks need the required times, which the timer finds only on demand
sta::find_requireds

set rows [dict create]
set missing [dict create]
dict for {bank pins} $inputs {
  dict for {name loads} $pins {
    set arrival ""
    set launch ""
    set slack ""
    foreach load $loads {
      set found [extreme_arrival $load $side]
      if {![llength $found]} {
        continue
      }
      lassign $found time start margin
      if {$arrival eq "" || ($side eq "min" ? $time < $arrival : $time > $arrival)} {
        set arrival $time
        set launch $start
      }
      if {$margin ne "" && ($slack eq "" || $margin < $slack)} {
        set slack $margin
      }
    }
    if {$arrival eq ""} {
      dict lappend missing $bank $name
      continue
    }
    set buffers {}
    if {$level eq "bank" && $side eq "min"} {
      set buffers [hold_buffers [get_ports $name]]
    }
    dict set rows $bank $name [list $arrival $launch $slack $buffers]
  }
}

# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

set extreme [expr {$side eq "min" ? "earliest" : "latest"}]
set title "$extreme arrival on clk at the banks' op_* and rst_n inputs, level $level, mode $mode, corner $corner"
if {$level eq "bank"} {
  set origin "from the input delays of $sdc_file"
} else {
  set origin "register-launched only (top input ports and bank registers cut)"
}

set channel [open $report_dir/pins.txt w]
puts $channel "$title\n$origin\ntimes in ps, from_bank and from_top count from the mean clock arrival at the group's registers"
if {$level eq "top"} {
  puts $channel "a bank's timing view counts as one register, at its clock pin"
}
puts $channel ""
if {$level eq "bank"} {
  puts $channel [format "%-22s %9s %9s %9s %7s %9s  %s" pin arrival from_mean ${check}_slack buffers buffer_ps start]
} else {
  puts $channel [format "%-9s %-22s %9s %9s %9s %9s  %s" bank pin arrival from_bank from_top ${check}_slack launch]
}
dict for {bank pins} $rows {
  dict for {name row} $pins {
    lassign $row arrival launch slack buffers
    set slack [expr {$slack eq "" ? "-" : [format %.1f $slack]}]
    if {$level eq "bank"} {
      set count -
      set delay -
      if {[llength $buffers]} {
        lassign $buffers count delay
        set delay [format %.1f $delay]
      }
      puts $channel [format "%-22s %9.1f %9.1f %9s %7s %9s  %s" $name $arrival \
        [expr {$arrival - [dict get $mean arf_bank]}] $slack $count $delay $launch]
    } else {
      set local [lindex [split $name /] end]
      puts $channel [format "%-9s %-22s %9.1f %9.1f %9.1f %9s  %s" $bank $local $arrival \
        [expr {$arrival - [dict get $mean $bank]}] [expr {$arrival - [dict get $mean top]}] $slack $launch]
    }
  }
}
close $channel

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

set summary [open $report_dir/summary.txt w]
puts $summary "$title\n$origin\ntimes in ps\n"

puts $summary "mean clock arrival on clk at the registers (sign-off leaves out [join $memories {, }])"
puts $summary [format "  %-12s %9s %9s %13s" group registers mean with_memories]
dict for {group value} $mean {
  puts $summary [format "  %-12s %9d %9.1f %13.1f" $group [dict get $means count_registers $group] $value \
    [dict get $means with_memories $group]]
}
if {$level eq "top"} {
  puts $summary "  a bank's timing view counts as one register, at its clock pin"
}
puts $summary "\nreference register of the SDC's port delays on clk, early and late clock arrival"
foreach reference $references {
  puts $summary [format "  %-58s %8s %8s" {*}$reference]
}
if {$into_bank ne ""} {
  puts $summary [format "\nworst %s from the top's registers into the banks: %.1f at %s" $check {*}$into_bank]
}

set overall ""
dict for {bank pins} $inputs {
  puts $summary "\n[string repeat - 78]\n$bank, [dict size $pins] inputs\n[string repeat - 78]"
  if {![dict exists $rows $bank]} {
    puts $summary "no arrival on clk at any input"
    set overall none
    continue
  }
  set offset [dict get $mean $bank]
  set entries {}
  set worst ""
  dict for {name row} [dict get $rows $bank] {
    lassign $row arrival launch slack
    lappend entries [list [expr {$arrival - $offset}] $name $launch $arrival $slack]
    if {$slack ne "" && ($worst eq "" || $slack < [lindex $worst 0])} {
      set worst [list $slack $name]
    }
  }
  set order [expr {$side eq "min" ? "-increasing" : "-decreasing"}]
  set entries [lsort -real $order -index 0 [lsort -index 1 $entries]]
  set first [lindex $entries 0 0]
  if {$overall ne "none" && ($overall eq "" || ($side eq "min" ? $first < $overall : $first > $overall))} {
    set overall $first
  }

  puts $summary [format "%s arrival %.1f, %.1f from the bank's mean (%.1f)" \
    $extreme [lindex $entries 0 3] $first $offset]
  if {$level ne "bank"} {
    puts $summary [format "the same from the top's mean (%.1f): %.1f" [dict get $mean top] \
      [expr {[lindex $entries 0 3] - [dict get $mean top]}]]
  }
  if {$worst ne ""} {
    puts $summary [format "worst %s slack %.1f at %s" $check {*}$worst]
  }

  # One line a bank for the summary of the make target
  lassign [lindex $entries 0] from name launch
  set worst_text [expr {$worst eq "" ? "no $check slack" : [format "worst %s slack %.1f at %s" $check {*}$worst]}]
  puts [format "BANK INPUTS %s %s %s %s: %s arrival %.1f from the bank's mean at %s from %s, %s" \
    $level $mode $corner $bank $extreme $from $name $launch $worst_text]

  # The bank alone sees one arrival at every input, so it is ranked by slack
  if {$level eq "bank"} {
    set ranked [lsort -real -increasing -index 4 [lsort -index 1 [lsearch -all -inline -not -index 4 $entries {}]]]
    set heading "five inputs with the least $check slack"
    set key 4
    set measure "$check slack"
  } else {
    set ranked $entries
    set heading "five $extreme inputs"
    set key 0
    set measure "arrival from the bank's mean"
  }

  puts $summary "\n$heading"
  puts $summary [format "  %-28s %9s %9s %9s  %s" pin arrival from_mean slack launch]
  foreach entry [lrange $ranked 0 4] {
    lassign $entry from name launch arrival slack
    puts $summary [format "  %-28s %9.1f %9.1f %9s  %s" $name $arrival $from \
      [expr {$slack eq "" ? "-" : [format %.1f $slack]}] $launch]
  }

  puts $summary "\nhistogram of the $measure, 10 ps bins"
  set counts [dict create]
  foreach entry $ranked {
    dict incr counts [expr {int(10 * floor([lindex $entry $key] / 10.0))}]
  }
  set bins [lsort -integer [dict keys $counts]]
  for {set bin [lindex $bins 0]} {$bin <= [lindex $bins end]} {incr bin 10} {
    set count [expr {[dict exists $counts $bin] ? [dict get $counts $bin] : 0}]
    puts $summary [format "  %5d to %5d %6d" $bin [expr {$bin + 10}] $count]
  }

  if {[dict exists $missing $bank]} {
    puts $summary "\ninputs without an arrival on clk: [join [dict get $missing $bank] {, }]"
  } else {
    puts $summary "\nevery input has an arrival on clk"
  }
}

# The largest minimum input delay, in whole 5 ps, that every input of every
# placement meets in this mode
if {$side eq "min" && $level eq "flat" && $overall ne "none"} {
  set budget [expr {5 * int(floor($overall / 5.0))}]
  puts $summary [format "\nearliest arrival from the bank's mean over all placements: %.1f" $overall]
  puts $summary [format "largest minimum input delay in 5 ps steps: %d, leaving %.1f on the earliest input" \
    $budget [expr {$overall - $budget}]]
}
if {$side eq "max" && $level eq "flat" && $overall ne "none"} {
  puts $summary [format "\nlatest arrival from the bank's mean over all placements: %.1f" $overall]
}
close $summary

set missed 0
dict for {bank names} $missing {
  incr missed [llength $names]
}
puts "BANK INPUTS RESULT $level $mode $corner: [dict size $rows] banks, $missed inputs without an arrival, see $report_dir/summary.txt"
if {!$judged} {
  exit 0
}

# ----------------------------------------------------------------------------
# Hold budget verdict
# ----------------------------------------------------------------------------

if {$missed} {
  puts "BANK INPUTS ERROR $level $mode $corner: $missed inputs without an arrival on clk, so their hold budget is not judged"
  exit 2
}

# The input with the least margin over its budget
set least ""
dict for {bank pins} $rows {
  dict for {name row} $pins {
    set from [expr {[lindex $row 0] - [dict get $mean $bank]}]
    set hold_budget [dict get $budgets $name]
    set margin [expr {$from - $hold_budget}]
    if {$least eq "" || $margin < [lindex $least 0]} {
      set least [list $margin $name $from $hold_budget]
    }
  }
}
if {$least eq ""} {
  stop "no arrival to judge against the hold budget"
}
lassign $least margin name from hold_budget
set verdict [expr {$margin < 0 ? "FAIL" : "PASS"}]
set line [format "BANK INPUTS %s %s %s %s: earliest arrival %.1f from the bank's mean at %s,\
  hold budget %.1f (minimum input delay of %s), margin %.1f" \
  $verdict $level $mode $corner $from $name $hold_budget $budget_sdc $margin]

set summary [open $report_dir/summary.txt a]
puts $summary "\n$line"
close $summary
puts $line
exit [expr {$verdict eq "FAIL" ? 1 : 0}]
