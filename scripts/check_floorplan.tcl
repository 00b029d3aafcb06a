# ============================================================================
# check_floorplan.tcl : placed design against floorplan and scan targets
# ============================================================================

# The flow settings are read from the environment that the flow's run
# target gives, so the check sees what the flow used.

set level $::env(CHECK_LEVEL)
read_db $::env(CHECK_ODB)

set block [ord::get_db_block]
set failures 0

proc um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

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
# Targets
# ----------------------------------------------------------------------------

set tap_reach_um   30.0
set min_row_um     14.0
set macro_halo_um  1.9

set targets [dict create \
  arf_bank {
    utilization  {45.0 53.0}
    min_layer    M2
    max_layer    M6
    supply_layer M6
    chains       {clk:0 clk:1 clk:2 clk:3}
  } \
  geoduck_arf {
    utilization  {}
    min_layer    M2
    max_layer    M7
    supply_layer M9
    chains       {clk:0 clk:1 clk:2 pclk:3}
  }]
set target [dict get $targets $level]

set die  [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_left die_bottom die_right die_top
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top

# ----------------------------------------------------------------------------
# Instances by kind
# ----------------------------------------------------------------------------

set macros {}
set taps   {}
set cells  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros $inst
  } elseif {[regexp {^TAPCELL} [$master getName]]} {
    lappend taps $inst
  } else {
    lappend cells $inst
  }
}

proc area_of {insts} {
  set total 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set total [expr {$total + [um [$master getWidth]] * [um [$master getHeight]]}]
  }
  return $total
}

proc masters_named {insts pattern} {
  set found {}
  foreach inst $insts {
    if {[regexp "^$pattern" [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set used [expr {[area_of $macros] + [area_of $taps] + [area_of $cells]}]
set utilization [expr {100.0 * $used / $core_area}]
set range [dict get $target utilization]
if {[llength $range]} {
  lassign $range low high
  verdict utilization [expr {$utilization >= $low && $utilization <= $high}] \
    [format "%.1f%% of the core (placed), target %.0f to %.0f%%" $utilization $low $high]
} else {
  verdict utilization 1 [format "%.1f%% of the core, reported only" $utilization]
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

set short_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[um [$box dx]] < $min_row_um} {
    lappend short_rows [format "%s at %.2f,%.2f" [$row getName] [um [$box xMin]] [um [$box yMin]]]
  }
}
verdict rows [expr {[llength $short_rows] == 0}] \
  "[llength [$block getRows]] rows, [llength $short_rows] shorter than $min_row_um um [lrange $short_rows 0 4]"

# Every cell within reach of a tap in its own row, which ties both its wells
set tap_rows {}
foreach tap $taps {
  lassign [$tap getLocation] x y
  set box [$tap getBBox]
  dict lappend tap_rows $y [expr {([$box xMin] + [$box xMax]) / 2}]
}
set far {}
foreach inst $cells {
  lassign [$inst getLocation] x y
  set box [$inst getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set nearest 1e12
  if {[dict exists $tap_rows $y]} {
    foreach tap_x [dict get $tap_rows $y] {
      set nearest [expr {min($nearest, abs($tap_x - $centre))}]
    }
  }
  if {[um $nearest] > $tap_reach_um} {
    lappend far [$inst getName]
  }
}
verdict taps [expr {[llength $far] == 0}] \
  "[llength $cells] cells, [llength $far] beyond $tap_reach_um um of a tap in their row [lrange $far 0 4]"

# No cell inside a macro's halo
set halo [ord::microns_to_dbu $macro_halo_um]
set crowded {}
foreach macro $macros {
  set box [$macro getBBox]
  set x1 [expr {[$box xMin] - $halo}]
  set y1 [expr {[$box yMin] - $halo}]
  set x2 [expr {[$box xMax] + $halo}]
  set y2 [expr {[$box yMax] + $halo}]
  foreach inst $cells {
    set cell [$inst getBBox]
    if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
      lappend crowded "[$inst getName] at [$macro getName]"
    }
  }
}
verdict halos [expr {[llength $crowded] == 0}] \
  "[llength $crowded] cells within $macro_halo_um um of a macro [lrange $crowded 0 2]"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Edge, layers and extent of each signal port
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set x1 [um [$box xMin]]
      set y1 [um [$box yMin]]
      set x2 [um [$box xMax]]
      set y2 [um [$box yMax]]
      if {abs($y1 - $die_bottom) < 0.001} {
        set edge south
      } elseif {abs($y2 - $die_top) < 0.001} {
        set edge north
      } elseif {abs($x1 - $die_left) < 0.001} {
        set edge west
      } elseif {abs($x2 - $die_right) < 0.001} {
        set edge east
      } else {
        set edge inside
      }
      dict set pins [$bterm getName] [list $edge [[$box getTechLayer] getName] \
        [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
    }
  }
}

# Ports matching pattern lie on edge, within span along it, on layers
proc check_ports {name patterns edge layers low high} {
  global pins
  set matched 0
  set wrong {}
  dict for {port place} $pins {
    set hit 0
    foreach pattern $patterns {
      if {[string match $pattern $port]} {
        set hit 1
      }
    }
    if {!$hit} {
      continue
    }
    incr matched
    lassign $place pin_edge layer x y
    set along [expr {$edge in {south north} ? $x : $y}]
    if {$pin_edge ne $edge || $layer ni $layers || $along < $low || $along > $high} {
      lappend wrong [format "%s (%s %s %.2f)" $port $pin_edge $layer $along]
    }
  }
  verdict $name [expr {$matched > 0 && [llength $wrong] == 0}] \
    [format "%d ports on the %s edge, %s, %.2f to %.2f um, %d misplaced %s" \
      $matched $edge $layers $low $high [llength $wrong] [lrange $wrong 0 4]]
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $pins [$bterm getName]]} {
    lappend unplaced [$bterm getName]
  }
}
verdict pins_placed [expr {[llength $unplaced] == 0}] "[llength $unplaced] ports without a pin [lrange $unplaced 0 4]"

if {$level eq "arf_bank"} {
  set span_um 80.0
  check_ports pins_port_edge {*} south {M3} [expr {$die_right - $span_um}] $die_right
  check_ports pins_clock {clk} south {M3} [expr {$die_right - 2.0}] $die_right
} else {
  set bank_height [um [[[$block findInst u_bank0] getMaster] getHeight]]
  set band_bottom [expr {$core_bottom + $bank_height}]
  set band_top    [expr {$core_top - $bank_height}]
  check_ports pins_accumulate {acc*} west {M4 M6} $band_bottom $band_top
  check_ports pins_writeback {wbreq_* wbrow_*} east {M4 M6} $band_bottom $band_top
  set bank_width [um [[[$block findInst u_bank0] getMaster] getWidth]]
  check_ports pins_control {clk pclk rst_n presetn p* scan_* test_mode} north {M5 M7} \
    [expr {$core_left + $bank_width}] [expr {$core_right - $bank_width}]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

proc box_um {inst} {
  set box [$inst getBBox]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.1}]
}

set wrong {}
if {$level eq "arf_bank"} {
  # Lane 2p is the west stack of pair p (pins east), lane 2p+1 the east one
  set stacks {}
  foreach macro $macros {
    regexp {g_lane\\?\[([0-9]+)\\?\]} [$macro getName] -> lane
    dict set stacks $lane [[$macro getMaster] getName] $macro
  }
  dict for {lane stack} $stacks {
    set wide [dict get $stack fakeregfile_128x64]
    set int  [dict get $stack fakeregfile_32x46]
    set orient [expr {$lane % 2 ? "R0" : "MY"}]
    lassign [box_um $wide] wx1 wy1 wx2 wy2
    lassign [box_um $int]  ix1 iy1 ix2 iy2
    set pin_edge_ok [expr {$lane % 2 ? [near $wx1 $ix1] : [near $wx2 $ix2]}]
    if {[$wide getOrient] ne $orient || [$int getOrient] ne $orient} {
      lappend wrong "lane $lane orientation [$wide getOrient]/[$int getOrient], not $orient"
    }
    if {![near $wy2 $core_top] || ![near $iy2 $wy1] || !$pin_edge_ok} {
      lappend wrong "lane $lane stack not flush with the north edge and its pin edge"
    }
  }
  verdict macros [expr {[dict size $stacks] == 8 && [llength $wrong] == 0}] \
    "[dict size $stacks] lane stacks, [llength $wrong] wrong [lrange $wrong 0 3]"
} else {
  set corners {
    u_bank0 {R0   west north}
    u_bank1 {MY   east north}
    u_bank2 {MX   west south}
    u_bank3 {R180 east south}
  }
  set banks 0
  foreach macro $macros {
    set name [$macro getName]
    lassign [box_um $macro] x1 y1 x2 y2
    if {[dict exists $corners $name]} {
      incr banks
      lassign [dict get $corners $name] orient side end
      set flush_x [expr {$side eq "west" ? [near $x1 $core_left] : [near $x2 $core_right]}]
      set flush_y [expr {$end eq "south" ? [near $y1 $core_bottom] : [near $y2 $core_top]}]
      if {[$macro getOrient] ne $orient || !$flush_x || !$flush_y} {
        lappend wrong "$name [$macro getOrient] at $x1,$y1, not $orient in the $end$side corner"
      }
    } elseif {[[$macro getMaster] getName] eq "fakeram7_64x256"} {
      # Pins on the west edge, in the east 80 um of the band
      if {[$macro getOrient] ni {R0 MX} || $x1 < $core_right - 80.0} {
        lappend wrong "$name [$macro getOrient] at $x1, not facing west in the east band"
      }
    }
  }
  verdict macros [expr {$banks == 4 && [llength $wrong] == 0}] \
    "$banks banks in their corners, [llength $wrong] wrong [lrange $wrong 0 3]"

  # The bank columns stand 12 um apart, and that channel holds no cell
  set inner_edges {}
  foreach macro $macros {
    if {[$macro getName] in {u_bank0 u_bank2}} {
      lappend inner_edges [lindex [box_um $macro] 2]
    }
  }
  set column_gap 1e9
  foreach macro $macros {
    if {[$macro getName] in {u_bank1 u_bank3}} {
      foreach edge $inner_edges {
        set column_gap [expr {min($column_gap, [lindex [box_um $macro] 0] - $edge)}]
      }
    }
  }
  verdict channel [expr {$column_gap <= 12.0 + 0.001}] [format "bank columns %.2f um apart, at most 12" $column_gap]
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set settings_ok [expr {$::env(MIN_ROUTING_LAYER) eq [dict get $target min_layer]
                    && $::env(MAX_ROUTING_LAYER) eq [dict get $target max_layer]}]
verdict routing_settings $settings_ok \
  "signals $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), target [dict get $target min_layer] to [dict get $target max_layer]"

set tech [ord::get_db_tech]
set max_level [[$tech findLayer [dict get $target max_layer]] getRoutingLevel]
set high_pins {}
dict for {port place} $pins {
  if {[[$tech findLayer [lindex $place 1]] getRoutingLevel] > $max_level} {
    lappend high_pins $port
  }
}
verdict pin_layers [expr {[llength $high_pins] == 0}] "[llength $high_pins] pins above [dict get $target max_layer]"

set supply_top ""
set supply_level 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {[$box isVia]} {
        continue
      }
      if {[$layer getRoutingLevel] > $supply_level} {
        set supply_level [$layer getRoutingLevel]
        set supply_top [$layer getName]
      }
    }
  }
}
verdict supply_layers [expr {$supply_top eq [dict get $target supply_layer]}] \
  "grid reaches $supply_top, target [dict get $target supply_layer]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

verdict chain_settings [expr {$::env(SCAN_CHAINS) eq [dict get $target chains]}] \
  "SCAN_CHAINS $::env(SCAN_CHAINS), target [dict get $target chains]"

proc is_buffer {inst} {
  return [regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]
}

# Clock port behind a clock pin, through buffers, inverters and gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set inst [$candidate getInst]
        if {[regexp {^ICG} [[$inst getMaster] getName]]} {
          set next [$inst findITerm CLK]
        } elseif {[is_buffer $inst]} {
          set next [$inst findITerm A]
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net [$next getNet]
  }
  return ""
}

# The next scan input or scan output port reached from net through buffers.
# Other output ports are functional loads. The top's last row output register
# drives wbrow_data through an inverter, one stage nearer than scan_out.
proc next_stage {net} {
  set frontier [list $net]
  for {set depth 0} {$depth < 16 && [llength $frontier]} {incr depth} {
    set ahead {}
    foreach net $frontier {
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          return [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list cell $inst]
        }
        # The stitch step's output gate, which scan_en opens, passes A
        set gate [expr {[string match scan_out_gate_* [$inst getName]] && [[$iterm getMTerm] getName] eq "A"}]
        if {[is_buffer $inst] || $gate} {
          set out [$inst findITerm Y]
          if {$out ne "NULL" && [$out getNet] ne "NULL"} {
            lappend ahead [$out getNet]
          }
        }
      }
    }
    set frontier $ahead
  }
  return {}
}

set registers [masters_named $cells SDFH]
set plain     [masters_named $cells {(DFF|DHL|DLL)}]
verdict scan_registers [expr {[llength $plain] == 0}] \
  "[llength $registers] scan registers, [llength $plain] without scan"

set on_chain {}
set chain_faults {}
set per_clock {}
foreach chain [dict get $target chains] {
  lassign [split $chain :] clock index
  set start [$block findBTerm "scan_in\[$index\]"]
  if {$start eq "NULL" || [$start getNet] eq "NULL"} {
    lappend chain_faults "chain $index has no input"
    continue
  }
  set length 0
  set last ""
  set step [next_stage [$start getNet]]
  while {[lindex $step 0] eq "cell" && $length <= [llength $registers]} {
    set inst [lindex $step 1]
    set root [clock_port [$inst findITerm CLK]]
    if {$root ne $clock} {
      lappend chain_faults "chain $index: [$inst getName] on '$root', not $clock"
    }
    dict set on_chain [$inst getName] 1
    set last $inst
    incr length
    set step [next_stage [[$inst findITerm QN] getNet]]
  }
  if {$step ne [list port "scan_out\[$index\]"]} {
    lappend chain_faults "chain $index does not end on scan_out\[$index\]"
  }
  if {$last ne "" && [regexp {stage1} [$last getName]]} {
    lappend chain_faults "chain $index ends on a synchronizer first stage [$last getName]"
  }
  dict lappend per_clock $clock $length
  puts [format "chain %2d  %-5s %5d cells" $index $clock $length]
}
set loose [expr {[llength $registers] - [dict size $on_chain]}]
verdict chains [expr {[llength $chain_faults] == 0 && $loose == 0}] \
  "per clock: $per_clock, $loose scan registers on no chain [lrange $chain_faults 0 3]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
  puts "check_floorplan $level: $failures checks failed"
  exit 1
}
puts "check_floorplan $level: all checks passed"
