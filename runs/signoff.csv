name,figure,value
demod,bench_cycles_per_bit,16
demod,bench_cycles_per_bit_total,21.732
demod,cell_area_um2,1.23926e+06
demod,core_area_um2,3.84301e+06
demod,die_area_um2,3.93567e+06
demod,excepted_endpoints,506
demod,exceptions,39
demod,hold_slack_ns,0.052513
demod,max_delays_ns,8.4771
demod,period_ns,8.4771
demod,power_mw,65.0055
demod,setup_slack_ns,0.7574
demod,synth_cells,68414
demod,timed_endpoints,75061
demod,wire_length_um,3.8746e+06
