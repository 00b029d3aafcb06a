# ============================================================================
# check_vt_share.tcl : SLVT share of cells at each level and whole
# ============================================================================

# A cell counts when its master is a standard cell with at least one signal
# pin. That leaves out the physical-only cells (taps, fillers and decaps) and
# keeps tie cells. The whole design is the top with the bank counted four times.

set limit_pct 32.0
set placements {arf_bank 4 geoduck_arf 1}
set failures  0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# ----------------------------------------------------------------------------
# Cells by flavor
# ----------------------------------------------------------------------------

set databases [dict create arf_bank $::env(CHECK_BANK_ODB) geoduck_arf $::env(CHECK_TOP_ODB)]
set counts [dict create]

dict for {level file} $databases {
  if {![file exists $file]} {
    puts "VT SHARE FAIL missing $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    puts "VT SHARE FAIL $file holds [$block getName], not $level"
    exit 1
  }

  dict set counts $level [dict create L 0 R 0 SL 0]
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {$signal_pins == 0} {
      continue
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict set counts $level $flavor [expr {[dict get $counts $level $flavor] + 1}]
    } else {
      lappend unknown [$master getName]
    }
  }
  verdict "flavors_$level" [expr {[llength $unknown] == 0}] \
    "[llength $unknown] cells of no known flavor [lrange [lsort -unique $unknown] 0 4]"
  odb::dbDatabase_destroy $db
}

# ----------------------------------------------------------------------------
# Shares
# ----------------------------------------------------------------------------

proc report_share {name count} {
  global limit_pct
  set total [expr {[dict get $count L] + [dict get $count R] + [dict get $count SL]}]
  if {$total == 0} {
    verdict "slvt_$name" 0 "no standard cells"
    return
  }
  set share [expr {100.0 * [dict get $count SL] / $total}]
  puts [format "%-12s %8d cells  LVT %6.1f%%  RVT %6.1f%%  SLVT %6.1f%%" $name $total \
    [expr {100.0 * [dict get $count L] / $total}] [expr {100.0 * [dict get $count R] / $total}] $share]
  puts [format "FIGURE slvt_share_%s %.2f" $name $share]
  verdict "slvt_$name" [expr {$share <= $limit_pct}] \
    [format "SLVT %.2f%% of %d cells, at most %.0f%%" $share $total $limit_pct]
}

set whole [dict create L 0 R 0 SL 0]
dict for {level placed} $placements {
  report_share $level [dict get $counts $level]
  foreach flavor {L R SL} {
    dict set whole $flavor [expr {[dict get $whole $flavor] + $placed * [dict get $counts $level $flavor]}]
  }
}
report_share whole $whole

if {$failures} {
  puts "VT SHARE FAIL $failures checks failed"
  exit 1
}
puts "VT SHARE PASS"
