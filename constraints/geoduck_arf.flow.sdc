# ============================================================================
# geoduck_arf.flow.sdc : top constraints for synthesis, placement and repair
# ============================================================================

set ::arf_flow_constraints 1
source constraints/geoduck_arf.func.sdc

# The flow leaves the scan and test enables free, so that repair buffers
# their trees and the shift paths are timed too. Sign-off holds them by case
# analysis in each mode.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
