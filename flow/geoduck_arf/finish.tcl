# ============================================================================
# finish.tcl : geoduck_arf settings before the final report
# ============================================================================

# The platform gives M8 and M9 no resistance, and the final report's grid
# analysis stops on them. The values are the extraction rules' sheet
# resistance over the straps' layers.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47030E-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47030E-01
