name,figure,value
cpa_bank,bench_latency_cycles,11
cpa_bank,bench_sample_ops_per_kcycle,4000
cpa_bank,cell_area_um2,3641.95
cpa_bank,core_area_um2,6630.93
cpa_bank,die_area_um2,6729.89
cpa_bank,excepted_endpoints,0
cpa_bank,exceptions,3
cpa_bank,hold_slack_ns,0.006898
cpa_bank,period_ns,1.25
cpa_bank,power_mw,21.0739
cpa_bank,setup_slack_ns,0.016032
cpa_bank,synth_cells,25218
cpa_bank,timed_endpoints,18399
cpa_bank,wire_length_um,173112
cpa_bank-b0,b0_changed_cells,299
cpa_bank-b0,bench_latency_cycles,11
cpa_bank-b0,bench_sample_ops_per_kcycle,4000
cpa_bank-b0,cell_area_um2,3651.4
cpa_bank-b0,core_area_um2,6630.93
cpa_bank-b0,die_area_um2,6729.89
cpa_bank-b0,excepted_endpoints,0
cpa_bank-b0,exceptions,3
cpa_bank-b0,hold_slack_ns,0.002692
cpa_bank-b0,period_ns,1.25
cpa_bank-b0,power_mw,21.0799
cpa_bank-b0,setup_slack_ns,0.014234
cpa_bank-b0,synth_cells,27592
cpa_bank-b0,timed_endpoints,18399
cpa_bank-b0,wire_length_um,173151
cpa_bank-c0,bench_latency_cycles,11
cpa_bank-c0,bench_sample_ops_per_kcycle,4000
cpa_bank-c0,cell_area_um2,4037.77
cpa_bank-c0,core_area_um2,6630.93
cpa_bank-c0,die_area_um2,6729.89
cpa_bank-c0,excepted_endpoints,0
cpa_bank-c0,exceptions,3
cpa_bank-c0,hold_slack_ns,0.003656
cpa_bank-c0,period_ns,1.25
cpa_bank-c0,power_mw,18.8346
cpa_bank-c0,setup_slack_ns,0.014701
cpa_bank-c0,synth_cells,25804
cpa_bank-c0,timed_endpoints,18532
cpa_bank-c0,wire_length_um,193726
cpa_bank-c1,bench_latency_cycles,11
cpa_bank-c1,bench_sample_ops_per_kcycle,4000
cpa_bank-c1,cell_area_um2,4037.77
cpa_bank-c1,core_area_um2,6630.93
cpa_bank-c1,die_area_um2,6729.89
cpa_bank-c1,excepted_endpoints,0
cpa_bank-c1,exceptions,3
cpa_bank-c1,hold_slack_ns,0.003642
cpa_bank-c1,period_ns,1.25
cpa_bank-c1,power_mw,18.8346
cpa_bank-c1,setup_slack_ns,0.014752
cpa_bank-c1,synth_cells,31111
cpa_bank-c1,timed_endpoints,18532
cpa_bank-c1,wire_length_um,193729
cpa_bank-d0,bench_latency_cycles,11
cpa_bank-d0,bench_sample_ops_per_kcycle,4000
cpa_bank-d0,cell_area_um2,4263.53
cpa_bank-d0,core_area_um2,6630.93
cpa_bank-d0,die_area_um2,6729.89
cpa_bank-d0,excepted_endpoints,0
cpa_bank-d0,exceptions,3
cpa_bank-d0,hold_slack_ns,0.00435
cpa_bank-d0,period_ns,1.25
cpa_bank-d0,power_mw,19.0849
cpa_bank-d0,setup_slack_ns,0.00787
cpa_bank-d0,synth_cells,26921
cpa_bank-d0,timed_endpoints,18982
cpa_bank-d0,wire_length_um,203329
cpa_expander,bench_latency_cycles,11
cpa_expander,bench_sample_ops_per_kcycle,4000
cpa_expander,cell_area_um2,2967.42
cpa_expander,core_area_um2,7278.07
cpa_expander,die_area_um2,7304.93
cpa_expander,excepted_endpoints,0
cpa_expander,exceptions,3
cpa_expander,hold_slack_ns,0.007175
cpa_expander,period_ns,1.25
cpa_expander,power_mw,47.2656
cpa_expander,setup_slack_ns,0.077731
cpa_expander,synth_cells,21634
cpa_expander,timed_endpoints,15608
cpa_expander,wire_length_um,136417
cpa_expander-b0,b0_changed_cells,159
cpa_expander-b0,bench_latency_cycles,11
cpa_expander-b0,bench_sample_ops_per_kcycle,4000
cpa_expander-b0,cell_area_um2,2972.5
cpa_expander-b0,core_area_um2,7278.07
cpa_expander-b0,die_area_um2,7304.93
cpa_expander-b0,excepted_endpoints,0
cpa_expander-b0,exceptions,3
cpa_expander-b0,hold_slack_ns,0.003126
cpa_expander-b0,period_ns,1.25
cpa_expander-b0,power_mw,47.2707
cpa_expander-b0,setup_slack_ns,0.080464
cpa_expander-b0,synth_cells,23296
cpa_expander-b0,timed_endpoints,15608
cpa_expander-b0,wire_length_um,136333
cpa_expander-c0,bench_latency_cycles,11
cpa_expander-c0,bench_sample_ops_per_kcycle,4000
cpa_expander-c0,cell_area_um2,3006.5
cpa_expander-c0,core_area_um2,7278.07
cpa_expander-c0,die_area_um2,7304.93
cpa_expander-c0,excepted_endpoints,0
cpa_expander-c0,exceptions,3
cpa_expander-c0,hold_slack_ns,0.004771
cpa_expander-c0,period_ns,1.25
cpa_expander-c0,power_mw,45.6082
cpa_expander-c0,setup_slack_ns,0.066394
cpa_expander-c0,synth_cells,18220
cpa_expander-c0,timed_endpoints,15652
cpa_expander-c0,wire_length_um,142861
cpa_expander-c1,bench_latency_cycles,11
cpa_expander-c1,bench_sample_ops_per_kcycle,4000
cpa_expander-c1,cell_area_um2,3006.5
cpa_expander-c1,core_area_um2,7278.07
cpa_expander-c1,die_area_um2,7304.93
cpa_expander-c1,excepted_endpoints,0
cpa_expander-c1,exceptions,3
cpa_expander-c1,hold_slack_ns,0.004771
cpa_expander-c1,period_ns,1.25
cpa_expander-c1,power_mw,45.6082
cpa_expander-c1,setup_slack_ns,0.066394
cpa_expander-c1,synth_cells,23613
cpa_expander-c1,timed_endpoints,15652
cpa_expander-c1,wire_length_um,142861
cpa_expander-d0,bench_latency_cycles,11
cpa_expander-d0,bench_sample_ops_per_kcycle,4000
cpa_expander-d0,cell_area_um2,3204.33
cpa_expander-d0,core_area_um2,7278.07
cpa_expander-d0,die_area_um2,7304.93
cpa_expander-d0,excepted_endpoints,0
cpa_expander-d0,exceptions,3
cpa_expander-d0,hold_slack_ns,0.006054
cpa_expander-d0,period_ns,1.25
cpa_expander-d0,power_mw,45.8704
cpa_expander-d0,setup_slack_ns,0.100648
cpa_expander-d0,synth_cells,19439
cpa_expander-d0,timed_endpoints,16618
cpa_expander-d0,wire_length_um,158292
cpa_top,bench_latency_cycles,11
cpa_top,bench_sample_ops_per_kcycle,4000
cpa_top,cell_area_um2,1611.25
cpa_top,core_area_um2,41720.7
cpa_top,die_area_um2,41862.1
cpa_top,excepted_endpoints,880
cpa_top,exceptions,9
cpa_top,hold_slack_ns,0.005693
cpa_top,max_delays_ns,1.25
cpa_top,period_ns,1.25
cpa_top,power_mw,135.556
cpa_top,setup_slack_ns,0.200368
cpa_top,synth_cells,9687
cpa_top,timed_endpoints,11610
cpa_top,wire_length_um,70426.5
cpa_top-b0,b0_changed_cells,124
cpa_top-b0,bench_latency_cycles,11
cpa_top-b0,bench_sample_ops_per_kcycle,4000
cpa_top-b0,cell_area_um2,1615.04
cpa_top-b0,core_area_um2,41720.7
cpa_top-b0,die_area_um2,41862.1
cpa_top-b0,excepted_endpoints,880
cpa_top-b0,exceptions,9
cpa_top-b0,hold_slack_ns,0.003162
cpa_top-b0,max_delays_ns,1.25
cpa_top-b0,period_ns,1.25
cpa_top-b0,power_mw,135.589
cpa_top-b0,setup_slack_ns,0.169993
cpa_top-b0,synth_cells,11505
cpa_top-b0,timed_endpoints,11610
cpa_top-b0,wire_length_um,70441.6
cpa_top-c0,bench_latency_cycles,11
cpa_top-c0,bench_sample_ops_per_kcycle,4000
cpa_top-c0,cell_area_um2,1500.11
cpa_top-c0,core_area_um2,41720.7
cpa_top-c0,die_area_um2,41862.1
cpa_top-c0,excepted_endpoints,880
cpa_top-c0,exceptions,9
cpa_top-c0,hold_slack_ns,0.006138
cpa_top-c0,max_delays_ns,1.25
cpa_top-c0,period_ns,1.25
cpa_top-c0,power_mw,124.135
cpa_top-c0,setup_slack_ns,0.178689
cpa_top-c0,synth_cells,7496
cpa_top-c0,timed_endpoints,11620
cpa_top-c0,wire_length_um,59759.4
cpa_top-c1,bench_latency_cycles,11
cpa_top-c1,bench_sample_ops_per_kcycle,4000
cpa_top-c1,cell_area_um2,1500.11
cpa_top-c1,core_area_um2,41720.7
cpa_top-c1,die_area_um2,41862.1
cpa_top-c1,excepted_endpoints,880
cpa_top-c1,exceptions,9
cpa_top-c1,hold_slack_ns,0.006138
cpa_top-c1,max_delays_ns,1.25
cpa_top-c1,period_ns,1.25
cpa_top-c1,power_mw,124.135
cpa_top-c1,setup_slack_ns,0.178044
cpa_top-c1,synth_cells,9971
cpa_top-c1,timed_endpoints,11620
cpa_top-c1,wire_length_um,59759.7
cpa_top-d0,bench_latency_cycles,11
cpa_top-d0,bench_sample_ops_per_kcycle,4000
cpa_top-d0,cell_area_um2,1490.97
cpa_top-d0,core_area_um2,41720.7
cpa_top-d0,die_area_um2,41862.1
cpa_top-d0,excepted_endpoints,454
cpa_top-d0,exceptions,9
cpa_top-d0,hold_slack_ns,0.006144
cpa_top-d0,max_delays_ns,1.25
cpa_top-d0,period_ns,1.25
cpa_top-d0,power_mw,124.528
cpa_top-d0,setup_slack_ns,0.151147
cpa_top-d0,synth_cells,7613
cpa_top-d0,timed_endpoints,11640
cpa_top-d0,wire_length_um,63190.7
