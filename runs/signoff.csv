name,figure,value
cpa_bank,bench_latency_cycles,11
cpa_bank,bench_sample_ops_per_kcycle,4000
cpa_bank,cell_area_um2,3673.08
cpa_bank,core_area_um2,6552.78
cpa_bank,die_area_um2,6650.58
cpa_bank,excepted_endpoints,0
cpa_bank,exceptions,3
cpa_bank,hold_slack_ns,0.006409
cpa_bank,period_ns,1.25
cpa_bank,power_mw,21.9225
cpa_bank,setup_slack_ns,-0.012054
cpa_bank,synth_cells,24843
cpa_bank,timed_endpoints,18399
cpa_bank,wire_length_um,161374
cpa_expander,bench_latency_cycles,11
cpa_expander,bench_sample_ops_per_kcycle,4000
cpa_expander,cell_area_um2,3016.03
cpa_expander,core_area_um2,7341.29
cpa_expander,die_area_um2,7368.38
cpa_expander,excepted_endpoints,0
cpa_expander,exceptions,3
cpa_expander,hold_slack_ns,0.002027
cpa_expander,period_ns,1.25
cpa_expander,power_mw,48.1315
cpa_expander,setup_slack_ns,0.018869
cpa_expander,synth_cells,21634
cpa_expander,timed_endpoints,15608
cpa_expander,wire_length_um,137748
