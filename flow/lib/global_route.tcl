# ============================================================================
# global_route.tcl : port budgets from global-route parasitics
# ============================================================================

# The stage reads the clock step's SDC, whose port budgets count from the
# register that stood nearest the mean clock arrival on placement
# parasitics. Repair after global routing sources the flow's SDC again on
# the global-route parasitics first, so that it counts from the register
# that sign-off will pick.

proc ::port_budgets_now {} {
  set ::clock_tree_built 1
  source $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

if {[info commands ::stock_repair_design_helper] eq ""} {
  rename ::repair_design_helper ::stock_repair_design_helper
  rename ::repair_timing_helper ::stock_repair_timing_helper
}

proc ::repair_design_helper {} {
  ::port_budgets_now
  ::stock_repair_design_helper
}

proc ::repair_timing_helper {args} {
  ::port_budgets_now
  ::stock_repair_timing_helper {*}$args
}
