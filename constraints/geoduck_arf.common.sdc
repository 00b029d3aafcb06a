# ============================================================================
# geoduck_arf.common.sdc : top derates, drivers and crossings, both modes
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# All three memories have only a typical view, so they carry 10%
set typical_only [get_lib_cells {*/fakeregfile_* */fakeram7_64x256}]
set_timing_derate -early 0.90 -cell_delay $typical_only
set_timing_derate -late  1.10 -cell_delay $typical_only

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The tree is built to this limit at the slow corner, and the own clock slew
# check holds every pin of the tree to it at every corner
set_max_transition 60 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------

# The hand-off timing models are written without drivers, because
# write_timing_model would count the clock driver into every arc.
if {![info exists ::arf_timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# ----------------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------------

# The APB request and acknowledge each pass a two-stage synchronizer, and the
# command and response words stay stable while the handshake is in flight.
# Every path between the clocks is therefore bounded by one clk period, with
# no hold check.
set_max_delay -ignore_clock_latency 1000 -from [get_clocks pclk] -to [get_clocks clk]
# Hold between asynchronous clocks has no meaning, see the bound above
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Acknowledge and response words, bounded as the request side
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to [get_clocks pclk]
# Hold between asynchronous clocks has no meaning, see the bound above
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
