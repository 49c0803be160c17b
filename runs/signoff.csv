name,figure,value
kudu_edf,bench_admits_per_kcycle,1000
kudu_edf,bench_dequeues_per_kcycle,500
kudu_edf,bench_enqueues_per_kcycle,500
kudu_edf,bench_intake_to_calendar_cycles,10
kudu_edf,cell_area_um2,14317.1
kudu_edf,core_area_um2,102192
kudu_edf,die_area_um2,102876
kudu_edf,excepted_endpoints,68
kudu_edf,exceptions,13
kudu_edf,hold_slack_ns,0.005696
kudu_edf,max_delays_ns,1.8
kudu_edf,period_ns,1.0667
kudu_edf,power_mw,78.0262
kudu_edf,setup_slack_ns,0.054711
kudu_edf,synth_cells,66459
kudu_edf,timed_endpoints,68984
kudu_edf,wire_length_um,959591
kudu_port,bench_admits_per_kcycle,1000
kudu_port,bench_dequeues_per_kcycle,500
kudu_port,bench_enqueues_per_kcycle,500
kudu_port,bench_intake_to_calendar_cycles,10
kudu_port,cell_area_um2,3296.71
kudu_port,core_area_um2,5615.34
kudu_port,die_area_um2,5956.4
kudu_port,excepted_endpoints,194
kudu_port,exceptions,14
kudu_port,hold_slack_ns,0.005758
kudu_port,max_delays_ns,1.4
kudu_port,period_ns,1.0667
kudu_port,power_mw,3.18412
kudu_port,setup_slack_ns,0.081327
kudu_port,synth_cells,12684
kudu_port,timed_endpoints,25750
kudu_port,wire_length_um,88991.1
