name,figure,value
demod,bench_cycles_per_bit,16
demod,bench_cycles_per_bit_total,21.732
demod,cell_area_um2,1.25032e+06
demod,core_area_um2,3.84301e+06
demod,die_area_um2,3.93567e+06
demod,excepted_endpoints,522
demod,exceptions,55
demod,hold_slack_ns,0.052498
demod,max_delays_ns,8.4771
demod,period_ns,8.4771
demod,power_mw,65.0447
demod,setup_slack_ns,0.816122
demod,synth_cells,68481
demod,timed_endpoints,103573
demod,wire_length_um,3.9522e+06
demod24,bench_cycles_per_bit,16
demod24,bench_cycles_per_bit_total,21.732
demod24,cell_area_um2,1.36703e+06
demod24,core_area_um2,4.0734e+06
demod24,die_area_um2,4.16879e+06
demod24,excepted_endpoints,522
demod24,exceptions,55
demod24,hold_slack_ns,0.059135
demod24,max_delays_ns,8.4771
demod24,period_ns,8.4771
demod24,power_mw,66.8932
demod24,setup_slack_ns,0.623649
demod24,synth_cells,73281
demod24,timed_endpoints,113979
demod24,wire_length_um,4.81611e+06
demod_eco1,bench_cycles_per_bit,16
demod_eco1,bench_cycles_per_bit_total,21.732
demod_eco1,cell_area_um2,1.25193e+06
demod_eco1,core_area_um2,3.84301e+06
demod_eco1,die_area_um2,3.93567e+06
demod_eco1,excepted_endpoints,538
demod_eco1,exceptions,55
demod_eco1,hold_slack_ns,0.052424
demod_eco1,max_delays_ns,8.4771
demod_eco1,period_ns,8.4771
demod_eco1,power_mw,65.0101
demod_eco1,setup_slack_ns,0.756446
demod_eco1,synth_cells,68386
demod_eco1,timed_endpoints,103689
demod_eco1,wire_length_um,3.88956e+06
