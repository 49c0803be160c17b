name,figure,value
kudu_port,bench_admits_per_kcycle,1000
kudu_port,bench_dequeues_per_kcycle,500
kudu_port,bench_enqueues_per_kcycle,500
kudu_port,cell_area_um2,3485.2
kudu_port,core_area_um2,5615.34
kudu_port,die_area_um2,5956.4
kudu_port,excepted_endpoints,194
kudu_port,exceptions,14
kudu_port,hold_slack_ns,0.012848
kudu_port,max_delays_ns,1.4
kudu_port,period_ns,1.0667
kudu_port,power_mw,3.19052
kudu_port,setup_slack_ns,0.071667
kudu_port,synth_cells,12613
kudu_port,timed_endpoints,25726
kudu_port,wire_length_um,86135.1
