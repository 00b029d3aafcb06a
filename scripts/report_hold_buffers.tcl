# ============================================================================
# report_hold_buffers.tcl : hold buffers by flow stage and endpoint
# ============================================================================

# HOLD_DATABASES lists a level's databases in flow order. A hold buffer is
# counted at the first database that holds it, and grouped by what its
# chain delays: a bank's input pins, the registers of a top module, or
# logic in front of either. The report serves the run records only.

set databases $::env(HOLD_DATABASES)
set report    $::env(HOLD_REPORT)

proc is_hold {inst} {
  return [regexp {^hold} [$inst getName]]
}

proc is_register {inst} {
  return [regexp {^(DFF|SDF|ICG|fakeram|fakeregfile)} [[$inst getMaster] getName]]
}

# Group of one sink pin
proc group_of {iterm} {
  set inst [$iterm getInst]
  if {[regexp {^(u_bank\d)$} [$inst getName] -> bank]} {
    return "pins of $bank"
  }
  if {[is_register $inst]} {
    regsub {[.\\].*} [$inst getName] "" module
    return "registers of $module"
  }
  return ""
}

# Groups reached from an instance's outputs through logic, a few levels deep
proc groups_through {inst depth} {
  if {$depth > 8} {
    return {"beyond 8 levels of logic"}
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      set group [group_of $load]
      if {$group ne ""} {
        lappend found $group
      } else {
        lappend found {*}[groups_through [$load getInst] [expr {$depth + 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# Groups at the end of a chain of hold buffers
proc groups_after {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    if {[is_hold $inst]} {
      lappend found {*}[groups_after [[$inst findITerm Y] getNet]]
      continue
    }
    set group [group_of $load]
    if {$group ne ""} {
      lappend found $group
    } else {
      lappend found {*}[lmap name [groups_through $inst 0] {string cat "logic to " $name}]
    }
  }
  return [lsort -unique $found]
}

# ----------------------------------------------------------------------------
# Buffers by stage
# ----------------------------------------------------------------------------

set seen   {}
set stages {}
foreach file [lrange $databases 0 end-1] {
  if {![file exists $file]} {
    puts "HOLD BUFFERS ERROR missing $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set added 0
  foreach inst [[[$db getChip] getBlock] getInsts] {
    if {[is_hold $inst] && ![dict exists $seen [$inst getName]]} {
      dict set seen [$inst getName] [file rootname [file tail $file]]
      incr added
    }
  }
  lappend stages [file rootname [file tail $file]] $added
  odb::dbDatabase_destroy $db
}

set final [lindex $databases end]
if {![file exists $final]} {
  puts "HOLD BUFFERS ERROR missing $final"
  exit 1
}
read_db $final
set block [ord::get_db_block]
set stage_final [file rootname [file tail $final]]

# ----------------------------------------------------------------------------
# Chains by group
# ----------------------------------------------------------------------------

set total   0
set kept    {}
set groups  {}
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr total
  set stage [expr {[dict exists $seen [$inst getName]] ? [dict get $seen [$inst getName]] : $stage_final}]
  dict incr kept $stage

  set driver ""
  foreach iterm [[[$inst findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && [is_hold $driver]} {
    continue
  }
  set chain {}
  set next $inst
  while {$next ne ""} {
    lappend chain $next
    set output [[$next findITerm Y] getNet]
    set next ""
    foreach load [$output getITerms] {
      if {[$load isInputSignal] && [is_hold [$load getInst]]} {
        set next [$load getInst]
        break
      }
    }
  }
  foreach group [groups_after [[$inst findITerm Y] getNet]] {
    foreach buffer $chain {
      set name [$buffer getName]
      set stage [expr {[dict exists $seen $name] ? [dict get $seen $name] : $stage_final}]
      dict incr groups [list $stage $group]
    }
  }
}

set channel [open $report w]
puts $channel "Hold buffers of [$block getName] in $final: $total"
puts $channel ""
puts $channel [format "%-16s %10s %10s" Stage Inserted Kept]
foreach {stage added} [concat $stages [list $stage_final 0]] {
  set still [expr {[dict exists $kept $stage] ? [dict get $kept $stage] : 0}]
  puts $channel [format "%-16s %10d %10d" $stage $added $still]
}
puts $channel ""
puts $channel "Buffers by the stage that inserted them and the endpoints they delay"
puts $channel "(a chain whose end fans out to several groups counts in each)"
puts $channel ""
foreach key [lsort -index 0 [lsort -index 1 [dict keys $groups]]] {
  lassign $key stage group
  puts $channel [format "%-16s %6d  %s" $stage [dict get $groups $key] $group]
}
close $channel
puts "HOLD BUFFERS $total in [$block getName], report in $report"
