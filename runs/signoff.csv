name,figure,value
monetite_sch,bench_idle_latency_cycles,7
monetite_sch,bench_mixed_bank_ops_per_kcycle,500
monetite_sch,bench_one_bank_ops_per_kcycle,376
monetite_sch,bench_one_group_ops_per_kcycle,500
monetite_sch,bench_ops_per_kcycle,500
monetite_sch,bench_two_group_ops_per_kcycle,500
monetite_sch,cell_area_um2,7425.26
monetite_sch,core_area_um2,26544.8
monetite_sch,die_area_um2,28012.4
monetite_sch,excepted_endpoints,3542
monetite_sch,exceptions,14
monetite_sch,hold_slack_ns,0.004572
monetite_sch,max_delays_ns,6.12
monetite_sch,period_ns,1.12
monetite_sch,power_mw,74.813
monetite_sch,setup_slack_ns,0.152333
monetite_sch,synth_cells,40741
monetite_sch,timed_endpoints,65582
monetite_sch,wire_length_um,476363
