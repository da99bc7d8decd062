name,figure,value
carrier_demod,bench_sample_overruns,0
carrier_demod,cell_area_um2,387741
carrier_demod,core_area_um2,1.32412e+06
carrier_demod,die_area_um2,1.34665e+06
carrier_demod,excepted_endpoints,0
carrier_demod,exceptions,3
carrier_demod,hold_slack_ns,0.050949
carrier_demod,period_ns,8.477
carrier_demod,power_mw,9.30386
carrier_demod,setup_slack_ns,0.48082
carrier_demod,synth_cells,14271
carrier_demod,timed_endpoints,17767
carrier_demod,wire_length_um,1.02767e+06
