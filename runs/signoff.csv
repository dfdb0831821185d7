name,figure,value
cpa_bank,bench_latency_cycles,11
cpa_bank,bench_sample_ops_per_kcycle,4000
cpa_bank,cell_area_um2,3630.84
cpa_bank,core_area_um2,6552.78
cpa_bank,die_area_um2,6650.58
cpa_bank,excepted_endpoints,0
cpa_bank,exceptions,3
cpa_bank,hold_slack_ns,0.004518
cpa_bank,period_ns,1.25
cpa_bank,power_mw,21.0409
cpa_bank,setup_slack_ns,-0.001237
cpa_bank,synth_cells,25218
cpa_bank,timed_endpoints,18399
cpa_bank,wire_length_um,175230
cpa_expander,bench_latency_cycles,11
cpa_expander,bench_sample_ops_per_kcycle,4000
cpa_expander,cell_area_um2,2966.32
cpa_expander,core_area_um2,7278.07
cpa_expander,die_area_um2,7304.93
cpa_expander,excepted_endpoints,0
cpa_expander,exceptions,3
cpa_expander,hold_slack_ns,0.002483
cpa_expander,period_ns,1.25
cpa_expander,power_mw,47.2597
cpa_expander,setup_slack_ns,0.08129
cpa_expander,synth_cells,21634
cpa_expander,timed_endpoints,15608
cpa_expander,wire_length_um,136367
