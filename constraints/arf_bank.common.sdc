# ============================================================================
# arf_bank.common.sdc : bank derates and port drivers, both modes
# ============================================================================

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have only a typical view, so they carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ----------------------------------------------------------------------------
# Clock slew
# ----------------------------------------------------------------------------

# The tree is built to this limit at the slow corner, and the own clock slew
# check holds every pin of the tree to it at every corner
set_max_transition 60 -clock_path [all_clocks]

# ----------------------------------------------------------------------------
# Port drivers
# ----------------------------------------------------------------------------

# The timing model is written without drivers, because write_timing_model
# would count the clock driver into every arc of the bank's views.
if {![info exists ::arf_timing_model]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
