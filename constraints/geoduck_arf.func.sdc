# ============================================================================
# geoduck_arf.func.sdc : top level, functional mode
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name clk  -period 1000  [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [get_clocks {clk pclk}]
set_clock_uncertainty -hold  8  [get_clocks {clk pclk}]

# Functional mode holds every scan enable low
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the clock gates under their own enables and the
# reset synchronizers in the path
set_case_analysis 0 [get_ports test_mode]

source constraints/geoduck_arf.common.sdc

set_load 5  [get_ports {acc* wbreq_* wbrow_* scan_out*}]
set_load 10 [get_ports {prdata* pready pslverr}]

# ----------------------------------------------------------------------------
# Clock clk interfaces
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]

# The flow repairs hold from wbrow_ready and the scan inputs against a
# minimum input delay 10 ps under the budget. Flat timing counts the budget
# from the register nearest the mean of all registers, a bank's, which read
# about 10 ps before the top's reference at FF (-2.9 ps from wbrow_ready in
# shift mode, flat timing on R22 and R23), and the top's flow sees only its
# own registers. The writeback request inputs keep 0, since no path from
# them was among the ten worst of flat hold at FF on R22 and R23 (all above
# +15 ps), and the hold buffers that the margin put on their 450 ps paths
# cost setup at SS (-3.9 ps, S22). Sign-off and the hand-off views keep the
# budget of 0.
set flow_min_input [expr {[info exists ::arf_flow_constraints] ? -10 : 0}]

# Accumulate ports
set_input_delay  {*}$core -max 400 [get_ports {acc0_valid acc0_index* acc0_mode acc0_mask* acc0_addend*}]
set_input_delay  {*}$core -min 0   [get_ports {acc0_valid acc0_index* acc0_mode acc0_mask* acc0_addend*}]
set_input_delay  {*}$core -max 400 [get_ports {acc1_valid acc1_index* acc1_mode acc1_mask* acc1_addend*}]
set_input_delay  {*}$core -min 0   [get_ports {acc1_valid acc1_index* acc1_mode acc1_mask* acc1_addend*}]
set_output_delay {*}$core -max 400 [get_ports {acc0_ready acc1_ready}]
set_output_delay {*}$core -min 0   [get_ports {acc0_ready acc1_ready}]

# Writeback request
set_input_delay  {*}$core -max 450 [get_ports {wbreq_valid wbreq_base* wbreq_stride* wbreq_count* wbreq_mode}]
set_input_delay  {*}$core -min 0   [get_ports {wbreq_valid wbreq_base* wbreq_stride* wbreq_count* wbreq_mode}]
set_output_delay {*}$core -max 450 [get_ports wbreq_ready]
set_output_delay {*}$core -min 0   [get_ports wbreq_ready]

# Row output
set_input_delay  {*}$core -max 450 [get_ports wbrow_ready]
set_input_delay  {*}$core -min $flow_min_input [get_ports wbrow_ready]
set_output_delay {*}$core -max 450 [get_ports {wbrow_valid wbrow_data* wbrow_last}]
set_output_delay {*}$core -min 0   [get_ports {wbrow_valid wbrow_data* wbrow_last}]

# Scan chain ends on clk, chains 0 to 2 and 4 to 19
set chain_ends {0 1 2 4 5 6 7 8 9 10 11 12 13 14 15 16 17 18 19}
set core_scan_in  [get_ports [lmap chain $chain_ends {string cat scan_in\[ $chain \]}]]
set core_scan_out [get_ports [lmap chain $chain_ends {string cat scan_out\[ $chain \]}]]
set_input_delay  {*}$core -max 400 $core_scan_in
set_input_delay  {*}$core -min $flow_min_input $core_scan_in
set_output_delay {*}$core -max 400 $core_scan_out
set_output_delay {*}$core -min 0   $core_scan_out

# ----------------------------------------------------------------------------
# Clock pclk interfaces
# ----------------------------------------------------------------------------

set bus [at_mean_arrival pclk]

# APB
set_input_delay  {*}$bus -max 5000 [get_ports {psel penable pwrite paddr* pwdata*}]
set_input_delay  {*}$bus -min 0    [get_ports {psel penable pwrite paddr* pwdata*}]
set_output_delay {*}$bus -max 5000 [get_ports {prdata* pready pslverr}]
set_output_delay {*}$bus -min 0    [get_ports {prdata* pready pslverr}]

# Scan chain 3
set_input_delay  {*}$bus -max 5000 [get_ports {scan_in[3]}]
set_input_delay  {*}$bus -min 0    [get_ports {scan_in[3]}]
set_output_delay {*}$bus -max 5000 [get_ports {scan_out[3]}]
set_output_delay {*}$bus -min 0    [get_ports {scan_out[3]}]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

set_input_delay {*}$core 0 [get_ports rst_n]
set_input_delay {*}$bus  0 [get_ports presetn]

# rst_n and presetn enter two-stage synchronizers in their own domains, so
# each is bounded by one clk period, with no hold check
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n presetn}]
# The resets are asynchronous, see the bound above. The flow's constraints
# keep the hold check, since shift mode times rst_n into the synchronizer's
# first stage with no exception, and repair must meet it there.
if {![info exists ::arf_flow_constraints]} {
  set_false_path -hold -from [get_ports {rst_n presetn}]
}
