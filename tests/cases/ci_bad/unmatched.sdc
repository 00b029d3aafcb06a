# ============================================================================
# unmatched.sdc : bank constraints with one delay on a missing port
# ============================================================================

source constraints/arf_bank.func.sdc

set_input_delay 100 -clock clk [get_ports op_nowhere]
