# ============================================================================
# floorplan.tcl : shared procs for macro placement and keep-outs
# ============================================================================

namespace eval ::floorplan {}

proc ::floorplan::um {dbu} {
  return [ord::dbu_to_microns $dbu]
}

proc ::floorplan::dbu {um} {
  return [ord::microns_to_dbu $um]
}

# Largest multiple of pitch at or below value, both in um
proc ::floorplan::snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

proc ::floorplan::core {} {
  set box [[ord::get_db_block] getCoreArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc ::floorplan::die {} {
  set box [[ord::get_db_block] getDieArea]
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc ::floorplan::insts_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Index from a generate scope in the instance name, e.g. g_lane\[3\]
proc ::floorplan::index_of {inst scope} {
  if {![regexp [string cat $scope {\\?\[([0-9]+)\\?\]}] [$inst getName] -> index]} {
    utl::error FLW 9121 "floorplan: no $scope index in [$inst getName]"
  }
  return $index
}

proc ::floorplan::size {inst} {
  set master [$inst getMaster]
  return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Lower-left corner of the placed outline, in um, then fixed
proc ::floorplan::place {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  utl::info FLW 9122 [format "floorplan: %-40s %-4s at %8.3f %8.3f" \
    [$inst getName] $orient [um [$box xMin]] [um [$box yMin]]]
}

proc ::floorplan::hard_blockage {x1 y1 x2 y2} {
  if {$x2 - $x1 < 0.001 || $y2 - $y1 < 0.001} {
    return
  }
  odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
}
