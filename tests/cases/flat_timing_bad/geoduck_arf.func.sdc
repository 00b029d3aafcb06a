# ============================================================================
# geoduck_arf.func.sdc : functional mode with 400 ps uncertainty
# ============================================================================

source constraints/geoduck_arf.func.sdc

# No layout meets 400 ps of setup or hold uncertainty on clk
set_clock_uncertainty -setup 400 [get_clocks clk]
set_clock_uncertainty -hold  400 [get_clocks clk]
