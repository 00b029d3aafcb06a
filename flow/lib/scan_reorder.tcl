# ============================================================================
# scan_reorder.tcl : scan chains reordered by clock leaf
# ============================================================================

# The chains are stitched at placement by clock gate, before the tree has
# leaves. Once the tree is built, each chain keeps its registers and its
# ports and is reordered so that the registers of one leaf net follow each
# other. On release 1.0 no link inside one leaf needed a hold buffer at FF,
# while links between the leaves of one gate took 39 in the bank and 281 at
# the top.

namespace eval ::scan_reorder {
  variable passed {}
}

proc ::scan_reorder::is_scan_register {inst} {
  return [regexp {^SDFH} [[$inst getMaster] getName]]
}

# Scan register whose SI pin is reached from the net through buffers that
# repair put on it, or "". A repair buffer can also feed functional logic
# through a second buffer, so every buffer branch is searched, breadth
# first. Only the link's own branch reaches an SI, since each SI has one
# driver.
proc ::scan_reorder::next_register {net} {
  variable passed
  set frontier [list [list $net {}]]
  for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
    set ahead {}
    foreach entry $frontier {
      lassign $entry net buffers
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[is_scan_register $inst] && [[$iterm getMTerm] getName] eq "SI"} {
          lappend passed {*}$buffers
          return $inst
        }
        set output [$inst findITerm Y]
        if {[regexp {^BUF} [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend ahead [list [$output getNet] [concat $buffers [list $inst]]]
        }
      }
    }
    set frontier $ahead
  }
  return ""
}

# Input pin on the net that leads to the chain's output gate, directly or
# through buffers, or ""
proc ::scan_reorder::exit_pin {net index} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[$inst getName] eq "scan_out_gate_$index"} {
      return $iterm
    }
    if {[regexp {^BUF} [[$inst getMaster] getName]]
        && [exit_pin [[$inst findITerm Y] getNet] $index] ne ""} {
      return $iterm
    }
  }
  return ""
}

# Registers of chain index in order, from its scan_in port
proc ::scan_reorder::chain_registers {block index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 9131 "scan_reorder: no net on scan_in\[$index\]"
  }
  set registers {}
  set net [$port getNet]
  while {1} {
    set inst [next_register $net]
    if {$inst eq ""} {
      break
    }
    lappend registers $inst
    set net [[$inst findITerm QN] getNet]
  }
  return $registers
}

# Clock gate above a clock pin, through the tree's buffers and inverters,
# or "" on an ungated branch
proc ::scan_reorder::clock_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      return [$driver getName]
    }
    if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

proc ::scan_reorder::distance {a b} {
  lassign [$a getLocation] xa ya
  lassign [$b getLocation] xb yb
  return [expr {abs($xa - $xb) + abs($ya - $yb)}]
}

# Nearest of the candidates to inst
proc ::scan_reorder::nearest {inst candidates} {
  set best ""
  foreach candidate $candidates {
    set gap [distance $inst $candidate]
    if {$best eq "" || $gap < $best_gap} {
      set best $candidate
      set best_gap $gap
    }
  }
  return $best
}

# One gate's registers: leaf by leaf, the next leaf being the one with the
# register nearest the last one taken, and inside a leaf nearest first
proc ::scan_reorder::order_gate {registers previous} {
  set leaves {}
  foreach inst $registers {
    dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
  }
  set ordered {}
  while {[dict size $leaves]} {
    set start [expr {$previous eq "" ? [lindex $registers 0] : [nearest $previous [concat {*}[dict values $leaves]]]}]
    set leaf [[[$start findITerm CLK] getNet] getName]
    set left [dict get $leaves $leaf]
    dict unset leaves $leaf
    set current $start
    while {1} {
      lappend ordered $current
      set left [lsearch -all -inline -not -exact $left $current]
      if {![llength $left]} {
        break
      }
      set current [nearest $current $left]
    }
    set previous $current
  }
  return $ordered
}

# A synchronizer's second stage stays right behind its first stage
proc ::scan_reorder::keep_synchronizers {old new} {
  set partner {}
  for {set i 0} {$i < [llength $old] - 1} {incr i} {
    set inst [lindex $old $i]
    if {[regexp {\.stage1[^.]*$} [$inst getName]]} {
      dict set partner [$inst getName] [lindex $old [expr {$i + 1}]]
    }
  }
  set seconds [lmap inst [dict values $partner] {$inst getName}]
  set ordered {}
  foreach inst $new {
    if {[$inst getName] in $seconds} {
      continue
    }
    lappend ordered $inst
    if {[dict exists $partner [$inst getName]]} {
      lappend ordered [dict get $partner [$inst getName]]
    }
  }
  return $ordered
}

proc ::scan_reorder::run {indices} {
  set block [ord::get_db_block]
  foreach index $indices {
    set old [chain_registers $block $index]
    if {![llength $old]} {
      continue
    }

    # Gates in the order the stitch met them
    set gates {}
    foreach inst $old {
      dict lappend gates [clock_gate [$inst findITerm CLK]] $inst
    }
    set new {}
    set previous ""
    dict for {gate registers} $gates {
      set part [order_gate $registers $previous]
      lappend new {*}$part
      set previous [lindex $part end]
    }
    set new [keep_synchronizers $old $new]
    if {[llength $new] != [llength $old]} {
      utl::error FLW 9132 "scan_reorder: chain $index lost registers ([llength $old] to [llength $new])"
    }

    # Relink: each SI leaves its old net for the previous register's QN.
    # The first register takes the net of the old first one, which keeps
    # the port's input buffer.
    set tail [[[lindex $old 0] findITerm SI] getNet]
    set sinks {}
    foreach inst $new {
      lappend sinks [list $inst $tail]
      set tail [[$inst findITerm QN] getNet]
    }
    set gate_input [exit_pin [[[lindex $old end] findITerm QN] getNet] $index]
    if {$gate_input eq ""} {
      utl::error FLW 9133 "scan_reorder: chain $index does not end at scan_out_gate_$index"
    }
    foreach pair $sinks {
      lassign $pair inst net
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $net
    }
    $gate_input disconnect
    $gate_input connect $tail

    # Repair buffers that fed only a scan input now drive nothing. A buffer
    # that drove such a buffer is left without loads once that one goes.
    variable passed
    set names {}
    foreach buffer $passed {
      lappend names [$buffer getName]
    }
    set names [lsort -unique $names]
    set removed 1
    while {$removed} {
      set removed 0
      foreach name $names {
        set buffer [$block findInst $name]
        if {$buffer eq "NULL"} {
          continue
        }
        set output [[$buffer findITerm Y] getNet]
        set loads [llength [$output getBTerms]]
        foreach iterm [$output getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          utl::info FLW 9135 "scan_reorder: $name removed, it drove only a scan input"
          odb::dbInst_destroy $buffer
          odb::dbNet_destroy $output
          set removed 1
        }
      }
    }
    set passed {}

    # Crossings and link length, before and after
    foreach {label chain} [list before $old after $new] {
      set leaf_crossings 0
      set gate_crossings 0
      set length 0
      for {set i 1} {$i < [llength $chain]} {incr i} {
        set a [lindex $chain [expr {$i - 1}]]
        set b [lindex $chain $i]
        if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
          incr leaf_crossings
        }
        if {[clock_gate [$a findITerm CLK]] ne [clock_gate [$b findITerm CLK]]} {
          incr gate_crossings
        }
        incr length [distance $a $b]
      }
      utl::info FLW 9134 [format "scan_reorder: chain %d %s, %d cells, %d leaf and %d gate crossings, %.0f um of links" \
        $index $label [llength $chain] $leaf_crossings $gate_crossings [ord::dbu_to_microns $length]]
    }
  }
}
