name,figure,value
agung_rxl,bench_flits_per_cycle,16
agung_rxl,bench_full_buffer_flits_per_cycle,2
agung_rxl,bench_latency_cycles,10
agung_rxl,cell_area_um2,3799.43
agung_rxl,core_area_um2,131346
agung_rxl,die_area_um2,132174
agung_rxl,excepted_endpoints,306
agung_rxl,exceptions,16
agung_rxl,hold_slack_ns,0.007444
agung_rxl,max_delays_ns,0.941
agung_rxl,period_ns,0.941
agung_rxl,power_mw,236.969
agung_rxl,setup_slack_ns,0.003122
agung_rxl,synth_cells,17636
agung_rxl,timed_endpoints,25761
agung_rxl,wire_length_um,289709
agung_rxl-eco,bench_flits_per_cycle,16
agung_rxl-eco,bench_full_buffer_flits_per_cycle,2
agung_rxl-eco,bench_latency_cycles,10
agung_rxl-eco,cell_area_um2,3809.35
agung_rxl-eco,core_area_um2,131346
agung_rxl-eco,die_area_um2,132174
agung_rxl-eco,eco_changed_cells,348
agung_rxl-eco,excepted_endpoints,306
agung_rxl-eco,exceptions,16
agung_rxl-eco,hold_slack_ns,0.008045
agung_rxl-eco,max_delays_ns,0.941
agung_rxl-eco,period_ns,0.941
agung_rxl-eco,power_mw,238.88
agung_rxl-eco,setup_slack_ns,0.007068
agung_rxl-eco,synth_cells,17636
agung_rxl-eco,timed_endpoints,25761
agung_rxl-eco,wire_length_um,289785
rxl_link,bench_credit_loop_flits_per_cycle,2
rxl_link,bench_flits_per_cycle,2
rxl_link,bench_latency_cycles,10
rxl_link,cell_area_um2,4711.64
rxl_link,core_area_um2,12957.6
rxl_link,die_area_um2,13080.8
rxl_link,excepted_endpoints,0
rxl_link,exceptions,4
rxl_link,hold_slack_ns,0.003447
rxl_link,period_ns,0.941
rxl_link,power_mw,28.574
rxl_link,setup_slack_ns,0.00555
rxl_link,synth_cells,26470
rxl_link,timed_endpoints,24008
rxl_link,wire_length_um,167668
rxl_link-eco,bench_credit_loop_flits_per_cycle,2
rxl_link-eco,bench_flits_per_cycle,2
rxl_link-eco,bench_latency_cycles,10
rxl_link-eco,cell_area_um2,4719.36
rxl_link-eco,core_area_um2,12957.6
rxl_link-eco,die_area_um2,13080.8
rxl_link-eco,eco_changed_cells,586
rxl_link-eco,excepted_endpoints,0
rxl_link-eco,exceptions,4
rxl_link-eco,hold_slack_ns,0.00242
rxl_link-eco,period_ns,0.941
rxl_link-eco,power_mw,28.7869
rxl_link-eco,setup_slack_ns,0.004235
rxl_link-eco,synth_cells,26470
rxl_link-eco,timed_endpoints,24008
rxl_link-eco,wire_length_um,168041
