name,figure,value
kudu_edf,bench_admits_per_kcycle,1000
kudu_edf,bench_dequeues_per_kcycle,500
kudu_edf,bench_enqueues_per_kcycle,500
kudu_edf,bench_intake_to_calendar_cycles,10
kudu_edf,cell_area_um2,14346.5
kudu_edf,core_area_um2,102192
kudu_edf,die_area_um2,102876
kudu_edf,excepted_endpoints,56
kudu_edf,exceptions,11
kudu_edf,hold_slack_ns,0.004364
kudu_edf,max_delays_ns,1.8
kudu_edf,period_ns,1.0667
kudu_edf,power_mw,79.1829
kudu_edf,setup_slack_ns,0.039833
kudu_edf,synth_cells,66568
kudu_edf,timed_endpoints,68960
kudu_edf,wire_length_um,992716
kudu_port,bench_admits_per_kcycle,1000
kudu_port,bench_dequeues_per_kcycle,500
kudu_port,bench_enqueues_per_kcycle,500
kudu_port,bench_intake_to_calendar_cycles,10
kudu_port,cell_area_um2,3286.23
kudu_port,core_area_um2,5615.34
kudu_port,die_area_um2,5956.4
kudu_port,excepted_endpoints,194
kudu_port,exceptions,14
kudu_port,hold_slack_ns,0.005656
kudu_port,max_delays_ns,1.4
kudu_port,period_ns,1.0667
kudu_port,power_mw,3.25875
kudu_port,setup_slack_ns,0.097766
kudu_port,synth_cells,12613
kudu_port,timed_endpoints,25726
kudu_port,wire_length_um,85460.2
