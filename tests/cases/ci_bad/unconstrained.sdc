# ============================================================================
# unconstrained.sdc : bank shift constraints with one scan input left free
# ============================================================================

source constraints/arf_bank.shift.sdc

unset_input_delay -clock clk [get_ports {scan_in[0]}]
