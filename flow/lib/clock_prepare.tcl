# ============================================================================
# clock_prepare.tcl : settings and macro pins before the clock tree
# ============================================================================

source flow/lib/clock_tree.tcl

# The platform's clock wire estimate is 51 ohm/um, about three times the M5
# that carries the trunks, and it makes the tree builder over-buffer.
set_wire_rc -clock -layer M5

clock_tree::detach_macro_clocks $::env(MACRO_CLOCK_PINS)
