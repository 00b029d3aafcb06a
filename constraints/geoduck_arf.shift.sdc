# ============================================================================
# geoduck_arf.shift.sdc : top level, scan shift mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 10000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# Shift mode holds every scan enable high
set_case_analysis 1 [get_ports scan_en]
# Shift mode opens every clock gate and bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

source constraints/geoduck_arf.common.sdc

set_load 10 [all_outputs]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

# Half of the 10 ns shift cycle on each side, on the clock of each port
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set bus  [at_mean_arrival pclk]

set chain_ends {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set core_inputs [get_ports {acc0_valid acc0_index* acc0_mode acc0_mask* acc0_addend*
  acc1_valid acc1_index* acc1_mode acc1_mask* acc1_addend*
  wbreq_valid wbreq_base* wbreq_stride* wbreq_count* wbreq_mode wbrow_ready rst_n}]
set core_outputs [get_ports {acc0_ready acc1_ready wbreq_ready wbrow_valid wbrow_data* wbrow_last}]
set core_scan_in  [get_ports [lmap chain $chain_ends {string cat scan_in\[ $chain \]}]]
set core_scan_out [get_ports [lmap chain $chain_ends {string cat scan_out\[ $chain \]}]]
set bus_inputs  [get_ports {psel penable pwrite paddr* pwdata* presetn scan_in[3]}]
set bus_outputs [get_ports {prdata* pready pslverr scan_out[3]}]

set_input_delay  {*}$core -max 5000 $core_inputs
set_input_delay  {*}$core -min 0    $core_inputs
set_output_delay {*}$core -max 5000 $core_outputs
set_output_delay {*}$core -min 0    $core_outputs
set_input_delay  {*}$core -max 5000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 5000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

set_input_delay  {*}$bus -max 5000 $bus_inputs
set_input_delay  {*}$bus -min 0    $bus_inputs
set_output_delay {*}$bus -max 5000 $bus_outputs
set_output_delay {*}$bus -min 0    $bus_outputs
