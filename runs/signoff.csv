name,figure,value
kudu_edf,bench_admits_per_kcycle,1000
kudu_edf,bench_dequeues_per_kcycle,500
kudu_edf,bench_enqueues_per_kcycle,500
kudu_edf,bench_intake_to_calendar_cycles,10
kudu_edf,cell_area_um2,14446
kudu_edf,core_area_um2,102192
kudu_edf,die_area_um2,102876
kudu_edf,excepted_endpoints,56
kudu_edf,exceptions,11
kudu_edf,hold_slack_ns,0.003396
kudu_edf,max_delays_ns,1.8
kudu_edf,period_ns,1.0667
kudu_edf,power_mw,78.2304
kudu_edf,setup_slack_ns,0.039507
kudu_edf,synth_cells,66568
kudu_edf,timed_endpoints,68960
kudu_edf,wire_length_um,979057
kudu_port,bench_admits_per_kcycle,1000
kudu_port,bench_dequeues_per_kcycle,500
kudu_port,bench_enqueues_per_kcycle,500
kudu_port,bench_intake_to_calendar_cycles,10
kudu_port,cell_area_um2,3287.6
kudu_port,core_area_um2,5615.34
kudu_port,die_area_um2,5956.4
kudu_port,excepted_endpoints,194
kudu_port,exceptions,14
kudu_port,hold_slack_ns,0.006655
kudu_port,max_delays_ns,1.4
kudu_port,period_ns,1.0667
kudu_port,power_mw,3.18579
kudu_port,setup_slack_ns,0.084805
kudu_port,synth_cells,12613
kudu_port,timed_endpoints,25726
kudu_port,wire_length_um,85191
