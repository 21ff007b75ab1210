name,figure,value
ctc,bench_full_load_from_ns,38598
ctc,bench_full_load_to_ns,73491
ctc,bench_idle_from_ns,34207
ctc,bench_idle_to_ns,54155
ctc,bench_quarter_load_from_ns,38598
ctc,bench_quarter_load_to_ns,73342
ctc,bench_readout_cycles,6
ctc,bench_tdc_hit_cycles,9
ctc,cell_area_um2,1.24485e+06
ctc,core_area_um2,3.75759e+06
ctc,die_area_um2,7.2954e+06
ctc,excepted_endpoints,54798
ctc,exceptions,25
ctc,hold_slack_ns,0.065951
ctc,max_delays_ns,8.3167
ctc,period_ns,8.3167
ctc,power_mw,35.227
ctc,setup_slack_ns,0.107022
ctc,synth_cells,46057
ctc,timed_endpoints,138232
ctc,wire_length_um,4.36045e+06
