# ============================================================================
# views.tcl : bank abstract and timing view for one corner
# ============================================================================

# Each corner is written in a session of its own. With several corners
# loaded, every view would get the slow corner's clock-to-output.

set corner   $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)
set design   $::env(DESIGN_NAME)

source $::env(PLATFORM_TCL)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(VIEW_ODB)

# Without port drivers, see the bank's common constraints
set ::arf_timing_model 1
if {$::env(VIEW_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_spef $::env(VIEW_SPEF)
  source $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]

  # Mean clock arrival at the bank's registers, which the top's clock step
  # subtracts when it hangs the banks on its tree
  set channel [open $view_dir/${design}_${corner}.latency w]
  puts $channel [mean_clock_arrival clk]
  close $channel
} else {
  # Views of the placed bank serve the top's synthesis only, with ideal
  # clocks and placement parasitics
  source $::env(VIEW_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

# The model would otherwise carry the source latency in every arc
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name ${design}_${corner} -cell_name $design \
  $view_dir/${design}_${corner}.lib

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$design.lef
}
