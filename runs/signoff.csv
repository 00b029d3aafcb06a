name,figure,value
arf_bank,bench_accumulates_per_kcycle,2000
arf_bank,bench_chain_adds_per_kcycle,1000
arf_bank,bench_idle_end_ns,6403
arf_bank,bench_idle_start_ns,5203
arf_bank,bench_steady_end_ns,3885
arf_bank,bench_steady_start_ns,799
arf_bank,bench_writeback_port_latency_cycles,11
arf_bank,bench_writeback_rows_per_kcycle,500
arf_bank,cell_area_um2,2317.61
arf_bank,core_area_um2,10432.9
arf_bank,die_area_um2,10511
arf_bank,excepted_endpoints,0
arf_bank,exceptions,4
arf_bank,hold_slack_ns,0.008378
arf_bank,period_ns,1
arf_bank,power_mw,118.74
arf_bank,setup_slack_ns,0.088072
arf_bank,synth_cells,15293
arf_bank,timed_endpoints,15654
arf_bank,wire_length_um,150448
geoduck_arf,bench_accumulates_per_kcycle,2000
geoduck_arf,bench_chain_adds_per_kcycle,1000
geoduck_arf,bench_idle_end_ns,6403
geoduck_arf,bench_idle_start_ns,5203
geoduck_arf,bench_steady_end_ns,3885
geoduck_arf,bench_steady_start_ns,799
geoduck_arf,bench_writeback_port_latency_cycles,11
geoduck_arf,bench_writeback_rows_per_kcycle,500
geoduck_arf,cell_area_um2,3984.85
geoduck_arf,core_area_um2,75792.6
geoduck_arf,die_area_um2,76505.5
geoduck_arf,excepted_endpoints,256
geoduck_arf,exceptions,10
geoduck_arf,hold_slack_ns,0.006631
geoduck_arf,max_delays_ns,1
geoduck_arf,period_ns,1
geoduck_arf,power_mw,499.316
geoduck_arf,setup_slack_ns,0.019166
geoduck_arf,synth_cells,22405
geoduck_arf,timed_endpoints,21752
geoduck_arf,wire_length_um,681148
