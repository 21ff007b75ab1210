name,figure,value
ctc,bench_full_load_from_ns,38399
ctc,bench_full_load_to_ns,73292
ctc,bench_idle_from_ns,34008
ctc,bench_idle_to_ns,53955
ctc,bench_quarter_load_from_ns,38399
ctc,bench_quarter_load_to_ns,73142
ctc,bench_readout_cycles,6
ctc,bench_tdc_hit_cycles,9
ctc,cell_area_um2,1.22582e+06
ctc,core_area_um2,3.75759e+06
ctc,die_area_um2,7.2954e+06
ctc,excepted_endpoints,54762
ctc,exceptions,25
ctc,hold_slack_ns,0.064068
ctc,max_delays_ns,8.3167
ctc,period_ns,8.3167
ctc,power_mw,34.077
ctc,setup_slack_ns,-0.462105
ctc,synth_cells,45348
ctc,timed_endpoints,137798
ctc,wire_length_um,4.40627e+06
