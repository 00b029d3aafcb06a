# ============================================================================
# check_utilization.tcl : final utilization and plain channels
# ============================================================================

# Utilization is the area of standard cells, taps included, and macros over
# the core area. Fillers and decaps are the fill of the final layout, so they
# are left out. The bank core is sized for 52% at the final layout, and the
# bank fails outside half a point of it. The top's figure is reported only.
#
# A plain channel is the gap between two facing partition outlines when it
# holds no cell other than taps, fillers and decaps. Every plain channel
# between partitions must be at most 12 um wide. A gap that holds logic is
# part of the top's own floorplan and is reported only.

set bank_target_pct 52.0
set bank_band_pct   0.5
set channel_um     12.0
set partition      arf_bank
set failures       0

proc verdict {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

proc um {block dbu} {
  return [expr {double($dbu) / [$block getDbUnitsPerMicron]}]
}

proc box_um {block box} {
  return [list [um $block [$box xMin]] [um $block [$box yMin]] [um $block [$box xMax]] [um $block [$box yMax]]]
}

proc is_fill {master} {
  return [regexp {^(FILLER|DECAP)} [$master getName]]
}

# Taps, fillers and decaps have no signal pin
proc is_physical {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 0
    }
  }
  return 1
}

proc open_level {level file} {
  if {![file exists $file]} {
    puts "UTILIZATION FAIL missing $file"
    exit 1
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  if {[$block getName] ne $level} {
    puts "UTILIZATION FAIL $file holds [$block getName], not $level"
    exit 1
  }
  return $block
}

proc utilization {block} {
  lassign [box_um $block [$block getCoreArea]] x1 y1 x2 y2
  set core [expr {($x2 - $x1) * ($y2 - $y1)}]
  set used 0.0
  set fill 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_fill $master]} {
      incr fill
      continue
    }
    set used [expr {$used + [um $block [$master getWidth]] * [um $block [$master getHeight]]}]
  }
  return [list [expr {100.0 * $used / $core}] $used $core $fill]
}

# ----------------------------------------------------------------------------
# Bank
# ----------------------------------------------------------------------------

set bank [open_level arf_bank $::env(CHECK_BANK_ODB)]
lassign [utilization $bank] percent used core fill
puts [format "FIGURE utilization_arf_bank %.2f" $percent]
verdict utilization_arf_bank [expr {abs($percent - $bank_target_pct) <= $bank_band_pct}] \
  [format "%.2f%% (%.1f of %.1f um2, %d fill cells left out), target %.0f%% within %.1f point" \
    $percent $used $core $fill $bank_target_pct $bank_band_pct]

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------

set top [open_level geoduck_arf $::env(CHECK_TOP_ODB)]
lassign [utilization $top] percent used core fill
puts [format "FIGURE utilization_geoduck_arf %.2f" $percent]
verdict utilization_geoduck_arf 1 \
  [format "%.2f%% (%.1f of %.1f um2, %d fill cells left out), reported only" $percent $used $core $fill]

# ----------------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------------

set outlines [dict create]
foreach inst [$top getInsts] {
  if {[[$inst getMaster] getName] eq $partition} {
    dict set outlines [$inst getName] [box_um $top [$inst getBBox]]
  }
}
verdict partitions [expr {[dict size $outlines] == 4}] "[dict size $outlines] instances of $partition"

# Two outlines face each other across a gap when they overlap along one axis
# and are apart along the other. The gap is the box between their facing edges.
set gaps {}
set names [lsort [dict keys $outlines]]
foreach first $names {
  foreach second $names {
    if {[string compare $first $second] >= 0} {
      continue
    }
    lassign [dict get $outlines $first]  ax1 ay1 ax2 ay2
    lassign [dict get $outlines $second] bx1 by1 bx2 by2
    set overlap_x [expr {min($ax2, $bx2) - max($ax1, $bx1)}]
    set overlap_y [expr {min($ay2, $by2) - max($ay1, $by1)}]
    if {$overlap_y > 0 && ($bx1 >= $ax2 || $ax1 >= $bx2)} {
      set left  [expr {min($ax2, $bx2)}]
      set right [expr {max($ax1, $bx1)}]
      lappend gaps [list "$first $second" [expr {$right - $left}] \
        [list $left [expr {max($ay1, $by1)}] $right [expr {min($ay2, $by2)}]]]
    } elseif {$overlap_x > 0 && ($by1 >= $ay2 || $ay1 >= $by2)} {
      set bottom [expr {min($ay2, $by2)}]
      set upper  [expr {max($ay1, $by1)}]
      lappend gaps [list "$first $second" [expr {$upper - $bottom}] \
        [list [expr {max($ax1, $bx1)}] $bottom [expr {min($ax2, $bx2)}] $upper]]
    }
  }
}
verdict channels_found [expr {[llength $gaps] > 0}] "[llength $gaps] gaps between facing partitions"

# Cells that hold logic, by their boxes
set logic {}
foreach inst [$top getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq $partition || [is_physical $master]} {
    continue
  }
  lappend logic [list [$inst getName] [box_um $top [$inst getBBox]]]
}

foreach gap $gaps {
  lassign $gap pair width box
  lassign $box gx1 gy1 gx2 gy2
  set inside {}
  foreach cell $logic {
    lassign [lindex $cell 1] cx1 cy1 cx2 cy2
    if {$cx2 > $gx1 && $cx1 < $gx2 && $cy2 > $gy1 && $cy1 < $gy2} {
      lappend inside [lindex $cell 0]
    }
  }
  set name "channel [join $pair { to }]"
  if {[llength $inside]} {
    puts [format "%s: %.2f um, holds %d logic cells, not a plain channel" $name $width [llength $inside]]
  } else {
    puts [format "FIGURE plain_channel_um %.2f (%s)" $width [join $pair { to }]]
    verdict "plain [join $pair _]" [expr {$width <= $channel_um + 0.001}] \
      [format "%s is %.2f um wide and plain, at most %.0f um" $name $width $channel_um]
  }
}

if {$failures} {
  puts "UTILIZATION FAIL $failures checks failed"
  exit 1
}
puts "UTILIZATION PASS"
