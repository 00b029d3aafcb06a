# ============================================================================
# clock.tcl : arf_bank macro clocks and repair after the tree
# ============================================================================

source flow/lib/clock_tree.tcl

# ----------------------------------------------------------------------------
# Root
# ----------------------------------------------------------------------------

# The root buffer stands near the centre of the registers, far from the
# clock pin at the port edge's inner corner. Over the 92 um between them its
# input read 61.3 ps at SS (run R14), so a buffer halfway splits the wire.
clock_tree::buffer_port clk BUFx12_ASAP7_75t_L
clock_tree::split_far_sinks 50 BUFx12_ASAP7_75t_L {^BUF} clkport_clk_net
global_connect
detailed_placement

# The port budgets count from the mean clock arrival once the tree is built
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port clock gates
# ----------------------------------------------------------------------------

# The tree builder put the control port gate behind two delay buffers, which
# clocked its registers 20.2 ps after the bank's mean at FF (run R35). They
# capture the operation port, whose hold budget is 30 ps from the mean, so
# the gate moves to the tree net that brings them back to the mean.
clock_tree::hang_gate_at_arrival u_ctrl.u_port_gate.u_icg clk [mean_clock_arrival clk slow]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------------

# The register files hang on the ungated tree 40 ps ahead of the registers'
# mean arrival at the slow corner, since their pins need 50 ps of hold and
# the lane registers that write them are clocked after the mean. Their two
# buffers take about 100 ps there.
set register_latency [mean_clock_arrival clk slow]
utl::info FLW 9210 [format "clock_tree: register mean arrival %.1f ps" $register_latency]
clock_tree::attach_at_arrival "*u_macro" clk [expr {$register_latency - 40}] 100
global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Slew
# ----------------------------------------------------------------------------

# A register far from its leaf buffer sees a long wire and a slow edge. The
# bank_rst_n port register read 63.9 ps of clock slew at 87 um (run S9), and
# u_ctrl.ret_valid 60.3 ps at SS at 69.4 um from a BUFx24 (run R44), so every
# register more than 50 um from its driver moves behind a buffer of its own
clock_tree::split_far_sinks 50 BUFx8_ASAP7_75t_L
global_connect
detailed_placement
estimate_parasitics -placement

# Placement parasitics read low against routed ones, so the tree is sized to
# 50 ps against the SDC's 60
clock_tree::upsize_slow_drivers 50
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min

# ----------------------------------------------------------------------------
# Scan chains by clock leaf
# ----------------------------------------------------------------------------

source flow/lib/scan_reorder.tcl
scan_reorder::run [lmap chain $::env(SCAN_CHAINS) {lindex [split $chain :] 1}]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port stems into clock gate enables
# ----------------------------------------------------------------------------

# A hold buffer between such a port and its input buffer delays the gate's
# enable as well as the port register. On op_kind[0] one cost the lane port
# gates 28.8 ps of setup at SS (run R35). The stems are kept from this and
# every later repair, so that hold delay goes on the register branch behind
# the input buffer.
set gate_stems [clock_tree::gate_enable_stems]
foreach net $gate_stems {
  $net setDoNotTouch 1
}
utl::info FLW 9235 "clock_tree: [llength $gate_stems] port stems into clock gate enables set do-not-touch"

# The stems' paths end at the lane port gates' enables, whose clock pins sit
# far ahead of the bank's mean. On the routed tree that lead is about 40 ps
# longer than this step's estimate (run R41: +68.8 ps here, +24.9 ps at
# sign-off), so the repair sees those inputs 80 ps later than their budget.
# The budget, the operation port's 550 ps of the bank's constraints, is set
# back once the repair is done.
set stem_budget 550
set stem_ports {}
foreach net $gate_stems {
  foreach bterm [$net getBTerms] {
    lappend stem_ports [$bterm getName]
  }
}
set_input_delay {*}[at_mean_arrival clk] -max [expr {$stem_budget + 80}] [get_ports $stem_ports]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

repair_timing_helper
set_input_delay {*}[at_mean_arrival clk] -max $stem_budget [get_ports $stem_ports]
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns

foreach net $gate_stems {
  foreach iterm [$net getITerms] {
    if {[regexp {^hold} [[$iterm getInst] getName]]} {
      utl::error FLW 9236 "clock_tree: hold buffer [[$iterm getInst] getName] on the stem [$net getName]"
    }
  }
}
