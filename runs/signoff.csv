name,figure,value
carrier_demod,bench_sample_overruns,0
carrier_demod,cell_area_um2,387904
carrier_demod,core_area_um2,1.32384e+06
carrier_demod,die_area_um2,1.34638e+06
carrier_demod,excepted_endpoints,0
carrier_demod,exceptions,3
carrier_demod,hold_slack_ns,0.053213
carrier_demod,period_ns,8.477
carrier_demod,power_mw,9.32894
carrier_demod,setup_slack_ns,0.559806
carrier_demod,synth_cells,14238
carrier_demod,timed_endpoints,17767
carrier_demod,wire_length_um,1.04253e+06
demod_top,bench_cycles,247443
demod_top,bench_sample_overruns,0
demod_top,bench_wht_per_kcycle,1000
demod_top,cell_area_um2,800501
demod_top,core_area_um2,7.43177e+06
demod_top,die_area_um2,7.47599e+06
demod_top,die_aspect,1.30169
demod_top,excepted_endpoints,368
demod_top,exceptions,21
demod_top,hold_slack_ns,0.075776
demod_top,max_delays_ns,8
demod_top,period_ns,8.477
demod_top,power_mw,57.1036
demod_top,setup_slack_ns,0.443199
demod_top,synth_cells,36394
demod_top,timed_endpoints,27555
demod_top,wire_length_um,2.38212e+06
