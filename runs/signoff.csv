name,figure,value
monetite_sch,bench_idle_latency_cycles,7
monetite_sch,bench_mixed_bank_ops_per_kcycle,500
monetite_sch,bench_one_bank_ops_per_kcycle,376
monetite_sch,bench_one_group_ops_per_kcycle,500
monetite_sch,bench_ops_per_kcycle,500
monetite_sch,bench_two_group_ops_per_kcycle,500
monetite_sch,cell_area_um2,7146.9
monetite_sch,core_area_um2,26544.8
monetite_sch,die_area_um2,28012.4
monetite_sch,excepted_endpoints,3522
monetite_sch,exceptions,16
monetite_sch,hold_slack_ns,0.004602
monetite_sch,max_delays_ns,6.12
monetite_sch,period_ns,1.12
monetite_sch,power_mw,106.173
monetite_sch,setup_slack_ns,0.168167
monetite_sch,synth_cells,39988
monetite_sch,timed_endpoints,64243
monetite_sch,wire_length_um,493529
monetite_sch-skew,bench_idle_latency_cycles,7
monetite_sch-skew,bench_mixed_bank_ops_per_kcycle,500
monetite_sch-skew,bench_one_bank_ops_per_kcycle,376
monetite_sch-skew,bench_one_group_ops_per_kcycle,500
monetite_sch-skew,bench_ops_per_kcycle,500
monetite_sch-skew,bench_two_group_ops_per_kcycle,500
monetite_sch-skew,cell_area_um2,7150.41
monetite_sch-skew,core_area_um2,26544.8
monetite_sch-skew,die_area_um2,28012.4
monetite_sch-skew,excepted_endpoints,3522
monetite_sch-skew,exceptions,16
monetite_sch-skew,hold_slack_ns,0.003905
monetite_sch-skew,max_delays_ns,6.12
monetite_sch-skew,period_ns,1.12
monetite_sch-skew,power_mw,106.173
monetite_sch-skew,setup_slack_ns,0.168167
monetite_sch-skew,synth_cells,39988
monetite_sch-skew,timed_endpoints,64243
monetite_sch-skew,wire_length_um,493551
