# ============================================================================
# arf_bank.func.sdc : functional mode with a 10 ps clock slew limit
# ============================================================================

source constraints/arf_bank.func.sdc

# Far below what a clock tree in the kit reaches, so most clock pins are over
set_max_transition 10 -clock_path [all_clocks]
