name,figure,value
ctc,bench_full_load_from_ns,38598
ctc,bench_full_load_to_ns,73491
ctc,bench_idle_from_ns,34207
ctc,bench_idle_to_ns,54155
ctc,bench_quarter_load_from_ns,38598
ctc,bench_quarter_load_to_ns,73342
ctc,bench_readout_cycles,6
ctc,bench_tdc_hit_cycles,9
ctc,cell_area_um2,1.30725e+06
ctc,core_area_um2,3.75759e+06
ctc,die_area_um2,7.2954e+06
ctc,excepted_endpoints,55566
ctc,exceptions,25
ctc,hold_slack_ns,0.019624
ctc,max_delays_ns,8.3167
ctc,period_ns,8.3167
ctc,power_mw,35.3599
ctc,setup_slack_ns,0.034215
ctc,synth_cells,47261
ctc,timed_endpoints,140394
ctc,wire_length_um,4.5739e+06
ctc_eco1,bench_full_load_from_ns,38598
ctc_eco1,bench_full_load_to_ns,73491
ctc_eco1,bench_idle_from_ns,34207
ctc_eco1,bench_idle_to_ns,54155
ctc_eco1,bench_quarter_load_from_ns,38598
ctc_eco1,bench_quarter_load_to_ns,73342
ctc_eco1,bench_readout_cycles,6
ctc_eco1,bench_tdc_hit_cycles,9
ctc_eco1,cell_area_um2,1.26365e+06
ctc_eco1,core_area_um2,3.75759e+06
ctc_eco1,die_area_um2,7.2954e+06
ctc_eco1,excepted_endpoints,55438
ctc_eco1,exceptions,25
ctc_eco1,hold_slack_ns,0.050203
ctc_eco1,max_delays_ns,8.3167
ctc_eco1,period_ns,8.3167
ctc_eco1,power_mw,34.8049
ctc_eco1,setup_slack_ns,0.14338
ctc_eco1,synth_cells,46468
ctc_eco1,timed_endpoints,140140
ctc_eco1,wire_length_um,4.52005e+06
