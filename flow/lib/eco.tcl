# ============================================================================
# eco.tcl : repair round on the routed database
# ============================================================================

# The round reads the routed database with extracted parasitics at both
# corners and repairs what the placement estimate missed: setup, hold, slew
# and load. Changed cells are legalized, their nets rerouted, and the
# fillers put back. Without a miss the routed files pass through unchanged.
# ECO_STEP check extracts and writes the verdict, ECO_STEP repair works on a
# fresh copy of the database with that extraction's SPEF, since extraction
# drops the router's patches and leaves wires that detailed routing can no
# longer read (checkConnectivity breaks and a crash on the top).

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_ODB) $::env(ECO_SDC)
source $::env(FASTROUTE_TCL)

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# ----------------------------------------------------------------------------
# Misses on the routed layout
# ----------------------------------------------------------------------------

# The kit has one rule set. Its SPEF is read into each corner by name,
# since parasitics extracted in a session of two corners annotate one.
proc ::eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  ::eco_read_spef
}

proc ::eco_read_spef {} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco.spef
  }
}

proc ::eco_misses {} {
  set setup [sta::worst_slack_cmd max]
  set hold  [sta::worst_slack_cmd min]
  set slew  [sta::max_slew_violation_count]
  set load  [sta::max_capacitance_violation_count]
  utl::info FLW 9401 [format "eco: setup %.1f ps, hold %.1f ps, %d slew and %d load misses" \
    [sta::time_sta_ui $setup] [sta::time_sta_ui $hold] $slew $load]
  return [expr {$setup < 0 || $hold < 0 || $slew > 0 || $load > 0}]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

proc ::eco_repair {} {
  remove_fillers
  set before {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }

  global_route -start_incremental
  repair_design_helper
  repair_timing_helper
  detailed_placement

  # Nets whose cells changed or moved lose their wires and are routed again
  set touched {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    set now  [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched [$net getName] $net
        }
      }
    }
  }
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 9403 "eco: [dict size $touched] nets to route again"
  global_route -end_incremental

  # The routing layers are the platform's fastroute settings read above
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1
  filler_placement $::env(FILL_CELLS)
  global_connect

  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
  orfs_write_sdc $::env(RESULTS_DIR)/5_4_eco.sdc
}

set verdict $::env(RESULTS_DIR)/5_4_eco.misses
if {$::env(ECO_STEP) eq "check"} {
  ::eco_extract
  set misses [::eco_misses]
  if {!$misses} {
    utl::info FLW 9402 "eco: nothing to repair"
  }
  set channel [open $verdict w]
  puts $channel $misses
  close $channel
} else {
  ::eco_read_spef
  ::eco_misses
  ::eco_repair
}
