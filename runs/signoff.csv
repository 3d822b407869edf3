name,figure,value
zaria_ult-base,bench_latency_cycles,37
zaria_ult-base,bench_symbol_cycles,962
zaria_ult-base,cell_area_um2,23169.9
zaria_ult-base,core_area_um2,96535.2
zaria_ult-base,die_area_um2,97964
zaria_ult-base,excepted_endpoints,780
zaria_ult-base,exceptions,14
zaria_ult-base,hold_slack_ns,0.007995
zaria_ult-base,max_delays_ns,0.694
zaria_ult-base,period_ns,0.694
zaria_ult-base,power_mw,221.428
zaria_ult-base,setup_slack_ns,0.007607
zaria_ult-base,synth_cells,130110
zaria_ult-base,timed_endpoints,102876
zaria_ult-base,wire_length_um,1.47141e+06
zaria_ult-credit,bench_latency_cycles,37
zaria_ult-credit,bench_symbol_cycles,962
zaria_ult-credit,cell_area_um2,22264.2
zaria_ult-credit,core_area_um2,96535.2
zaria_ult-credit,die_area_um2,97964
zaria_ult-credit,excepted_endpoints,780
zaria_ult-credit,exceptions,14
zaria_ult-credit,hold_slack_ns,0.00851
zaria_ult-credit,max_delays_ns,0.694
zaria_ult-credit,period_ns,0.694
zaria_ult-credit,power_mw,220.15
zaria_ult-credit,setup_slack_ns,0.010775
zaria_ult-credit,synth_cells,124936
zaria_ult-credit,timed_endpoints,102364
zaria_ult-credit,wire_length_um,1.42559e+06
zaria_ult-east,bench_latency_cycles,37
zaria_ult-east,bench_symbol_cycles,962
zaria_ult-east,cell_area_um2,23185.1
zaria_ult-east,core_area_um2,87751.8
zaria_ult-east,die_area_um2,89094
zaria_ult-east,excepted_endpoints,780
zaria_ult-east,exceptions,14
zaria_ult-east,hold_slack_ns,0.009434
zaria_ult-east,max_delays_ns,0.694
zaria_ult-east,period_ns,0.694
zaria_ult-east,power_mw,221.586
zaria_ult-east,setup_slack_ns,0.012926
zaria_ult-east,synth_cells,130110
zaria_ult-east,timed_endpoints,102876
zaria_ult-east,wire_length_um,1.4971e+06
zaria_ult-east-credit,bench_latency_cycles,37
zaria_ult-east-credit,bench_symbol_cycles,962
zaria_ult-east-credit,cell_area_um2,22332.1
zaria_ult-east-credit,core_area_um2,87751.8
zaria_ult-east-credit,die_area_um2,89094
zaria_ult-east-credit,excepted_endpoints,780
zaria_ult-east-credit,exceptions,14
zaria_ult-east-credit,hold_slack_ns,0.008388
zaria_ult-east-credit,max_delays_ns,0.694
zaria_ult-east-credit,period_ns,0.694
zaria_ult-east-credit,power_mw,220.402
zaria_ult-east-credit,setup_slack_ns,0.008429
zaria_ult-east-credit,synth_cells,124936
zaria_ult-east-credit,timed_endpoints,102364
zaria_ult-east-credit,wire_length_um,1.46961e+06
