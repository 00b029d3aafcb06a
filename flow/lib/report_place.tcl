# ============================================================================
# report_place.tcl : placed-design reports at the slow corner
# ============================================================================

# One session a mode with the slow corner alone, as sign-off times them

set mode       $::env(REPORT_MODE)
set report_dir $::env(REPORT_DIR)
set odb_file   $::env(REPORT_ODB)
file mkdir $report_dir

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

source $::env(PLATFORM_TCL)

# The clock gate copies keep the registers behind a gate clocked when
# test_mode holds it open in shift mode
foreach lib $::env(REPORT_LIB_FILES) {
  read_liberty $lib
}
read_db $odb_file

puts "REPORT reading $::env(REPORT_SDC)"
read_sdc $::env(REPORT_SDC)
puts "REPORT constraints read"

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------

set timing_file $report_dir/timing.$mode.rpt
report_tns                                  >  $timing_file
report_wns                                  >> $timing_file
report_worst_slack -max                     >> $timing_file
report_worst_slack -min                     >> $timing_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $timing_file
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
  -fields {slew cap input_pins fanout} -digits 1 >> $timing_file
report_checks -path_delay min -group_path_count 3 -digits 1 >> $timing_file

# The worst path inside the level, which no port budget moves
set internal_file $report_dir/timing_internal.$mode.rpt
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] \
  -fields {slew cap fanout} -digits 1 > $internal_file

# and the worst read path of the memories
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memories [string map {\\ {}} [$inst getName]]
  }
}
if {[llength $memories]} {
  report_checks -path_delay max -from [get_cells $memories] -fields {slew cap fanout} -digits 1 >> $internal_file
}

check_setup -verbose > $report_dir/check_setup.$mode.rpt

set summary [open $report_dir/summary.$mode.txt w]
puts $summary [format "mode              %s" $mode]
puts $summary [format "setup_wns_ps      %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "setup_tns_ps      %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $summary [format "hold_wns_ps       %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $summary

# ----------------------------------------------------------------------------
# Placement, grid and size (once, with the main mode)
# ----------------------------------------------------------------------------

if {$mode eq "func"} {
  set failed [catch {check_placement -verbose -report_file_name $report_dir/placement.violations} result]
  set placement [open $report_dir/check_placement.rpt w]
  puts $placement "check_placement [expr {$failed ? "error: $result" : "clean"}]"
  close $placement

  set grid [open $report_dir/check_power_grid.rpt w]
  foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -error_file $report_dir/power_grid.$net.err} result]
    puts $grid "check_power_grid $net [expr {$failed ? "error: $result" : "connected"}]"
  }
  close $grid

  set block [ord::get_db_block]
  set core  [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set counts {}
  set areas  {}
  set flavors {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
      dict incr flavors $flavor
    }
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      set kind tap
    } elseif {[regexp {^SDFH} [$master getName]]} {
      set kind register
    } else {
      set kind logic
    }
    dict incr counts $kind
    dict set areas $kind [expr {[dict exists $areas $kind] ? [dict get $areas $kind] + $area : $area}]
  }
  set size [open $report_dir/size.txt w]
  foreach kind {register logic tap macro} {
    set count [expr {[dict exists $counts $kind] ? [dict get $counts $kind] : 0}]
    set area  [expr {[dict exists $areas $kind] ? [dict get $areas $kind] : 0.0}]
    puts $size [format "%-8s cells %7d  area_um2 %10.1f" $kind $count $area]
  }
  set used [tcl::mathop::+ {*}[dict values $areas]]
  set standard [tcl::mathop::+ {*}[dict values $flavors]]
  foreach flavor {L R SL} {
    set count [expr {[dict exists $flavors $flavor] ? [dict get $flavors $flavor] : 0}]
    puts $size [format "vt_%-5s  cells %7d  share_pct  %9.1f" $flavor $count [expr {100.0 * $count / $standard}]]
  }
  puts $size [format "core_um2          %10.1f" $core_area]
  puts $size [format "utilization_pct   %10.1f" [expr {100.0 * $used / $core_area}]]
  close $size
}

puts "REPORT done"
