name,figure,value
kajaani_txp,bench_combined_core_cycles_per_line,2.286
kajaani_txp,bench_combined_half_cycles_per_fetch,1
kajaani_txp,bench_combined_polls_per_16_slots,14
kajaani_txp,bench_core_cycles_per_line,2
kajaani_txp,bench_half_cycles_per_fetch,1
kajaani_txp,bench_half_cycles_per_fetch_sparse,1.005
kajaani_txp,cell_area_um2,4613.56
kajaani_txp,core_area_um2,28452.7
kajaani_txp,die_area_um2,31654.5
kajaani_txp,excepted_endpoints,208
kajaani_txp,exceptions,18
kajaani_txp,hold_slack_ns,0.021189
kajaani_txp,max_delays_ns,1.25
kajaani_txp,period_ns,1.25
kajaani_txp,power_mw,43.5991
kajaani_txp,setup_slack_ns,0.131714
kajaani_txp,synth_cells,28966
kajaani_txp,timed_endpoints,20574
kajaani_txp,wire_length_um,326946
kajaani_txp_1_1,bench_combined_core_cycles_per_line,2.133
kajaani_txp_1_1,bench_combined_half_cycles_per_fetch,1
kajaani_txp_1_1,bench_combined_polls_per_16_slots,15
kajaani_txp_1_1,bench_core_cycles_per_line,2
kajaani_txp_1_1,bench_half_cycles_per_fetch,1
kajaani_txp_1_1,bench_half_cycles_per_fetch_sparse,1.984
kajaani_txp_1_1,cell_area_um2,4615.08
kajaani_txp_1_1,core_area_um2,28452.7
kajaani_txp_1_1,die_area_um2,31654.5
kajaani_txp_1_1,excepted_endpoints,208
kajaani_txp_1_1,exceptions,18
kajaani_txp_1_1,hold_slack_ns,0.021189
kajaani_txp_1_1,max_delays_ns,1.25
kajaani_txp_1_1,period_ns,1.25
kajaani_txp_1_1,power_mw,43.6205
kajaani_txp_1_1,setup_slack_ns,0.131724
kajaani_txp_1_1,synth_cells,28947
kajaani_txp_1_1,timed_endpoints,20574
kajaani_txp_1_1,wire_length_um,327141
kajaani_txp_1_2,bench_combined_core_cycles_per_line,2.133
kajaani_txp_1_2,bench_combined_half_cycles_per_fetch,1
kajaani_txp_1_2,bench_combined_polls_per_16_slots,15
kajaani_txp_1_2,bench_core_cycles_per_line,2
kajaani_txp_1_2,bench_half_cycles_per_fetch,1
kajaani_txp_1_2,bench_half_cycles_per_fetch_sparse,1.984
kajaani_txp_1_2,cell_area_um2,4393.62
kajaani_txp_1_2,core_area_um2,28452.7
kajaani_txp_1_2,die_area_um2,31654.5
kajaani_txp_1_2,excepted_endpoints,208
kajaani_txp_1_2,exceptions,18
kajaani_txp_1_2,hold_slack_ns,0.002373
kajaani_txp_1_2,max_delays_ns,1.25
kajaani_txp_1_2,period_ns,1.25
kajaani_txp_1_2,power_mw,43.2938
kajaani_txp_1_2,setup_slack_ns,0.044003
kajaani_txp_1_2,synth_cells,28947
kajaani_txp_1_2,timed_endpoints,20574
kajaani_txp_1_2,wire_length_um,328062
kajaani_txp_1_3,bench_combined_core_cycles_per_line,2.133
kajaani_txp_1_3,bench_combined_half_cycles_per_fetch,1
kajaani_txp_1_3,bench_combined_polls_per_16_slots,15
kajaani_txp_1_3,bench_core_cycles_per_line,2
kajaani_txp_1_3,bench_half_cycles_per_fetch,1
kajaani_txp_1_3,bench_half_cycles_per_fetch_sparse,1.984
kajaani_txp_1_3,cell_area_um2,4455.68
kajaani_txp_1_3,core_area_um2,28452.7
kajaani_txp_1_3,die_area_um2,31654.5
kajaani_txp_1_3,excepted_endpoints,208
kajaani_txp_1_3,exceptions,18
kajaani_txp_1_3,hold_slack_ns,0.003743
kajaani_txp_1_3,max_delays_ns,1
kajaani_txp_1_3,period_ns,1
kajaani_txp_1_3,power_mw,49.8987
kajaani_txp_1_3,setup_slack_ns,0.047533
kajaani_txp_1_3,synth_cells,29525
kajaani_txp_1_3,timed_endpoints,20574
kajaani_txp_1_3,wire_length_um,325457
kajaani_txp_1_4,bench_combined_core_cycles_per_line,2.133
kajaani_txp_1_4,bench_combined_half_cycles_per_fetch,1
kajaani_txp_1_4,bench_combined_polls_per_16_slots,15
kajaani_txp_1_4,bench_core_cycles_per_line,2
kajaani_txp_1_4,bench_half_cycles_per_fetch,1
kajaani_txp_1_4,bench_half_cycles_per_fetch_sparse,1.984
kajaani_txp_1_4,cell_area_um2,4319.4
kajaani_txp_1_4,core_area_um2,28452.7
kajaani_txp_1_4,die_area_um2,31654.5
kajaani_txp_1_4,excepted_endpoints,208
kajaani_txp_1_4,exceptions,18
kajaani_txp_1_4,hold_slack_ns,0.004599
kajaani_txp_1_4,max_delays_ns,1.25
kajaani_txp_1_4,period_ns,1.25
kajaani_txp_1_4,power_mw,38.4374
kajaani_txp_1_4,setup_slack_ns,0.041628
kajaani_txp_1_4,synth_cells,28319
kajaani_txp_1_4,timed_endpoints,20534
kajaani_txp_1_4,wire_length_um,351840
kajaani_txp_1_4_metal,bench_combined_core_cycles_per_line,2.133
kajaani_txp_1_4_metal,bench_combined_half_cycles_per_fetch,1
kajaani_txp_1_4_metal,bench_combined_polls_per_16_slots,15
kajaani_txp_1_4_metal,bench_core_cycles_per_line,2
kajaani_txp_1_4_metal,bench_half_cycles_per_fetch,1
kajaani_txp_1_4_metal,bench_half_cycles_per_fetch_sparse,1.984
kajaani_txp_1_4_metal,cell_area_um2,4319.4
kajaani_txp_1_4_metal,core_area_um2,28452.7
kajaani_txp_1_4_metal,die_area_um2,31654.5
kajaani_txp_1_4_metal,excepted_endpoints,208
kajaani_txp_1_4_metal,exceptions,18
kajaani_txp_1_4_metal,hold_slack_ns,0.004567
kajaani_txp_1_4_metal,max_delays_ns,1.25
kajaani_txp_1_4_metal,period_ns,1.25
kajaani_txp_1_4_metal,power_mw,38.4374
kajaani_txp_1_4_metal,setup_slack_ns,0.041626
kajaani_txp_1_4_metal,synth_cells,28195
kajaani_txp_1_4_metal,timed_endpoints,20534
kajaani_txp_1_4_metal,wire_length_um,351893
kajaani_txp_1_5,bench_combined_core_cycles_per_line,2.133
kajaani_txp_1_5,bench_combined_half_cycles_per_fetch,1
kajaani_txp_1_5,bench_combined_polls_per_16_slots,15
kajaani_txp_1_5,bench_core_cycles_per_line,2
kajaani_txp_1_5,bench_half_cycles_per_fetch,1
kajaani_txp_1_5,bench_half_cycles_per_fetch_sparse,1.984
kajaani_txp_1_5,cell_area_um2,4300.76
kajaani_txp_1_5,core_area_um2,19577.6
kajaani_txp_1_5,die_area_um2,20805.5
kajaani_txp_1_5,excepted_endpoints,208
kajaani_txp_1_5,exceptions,18
kajaani_txp_1_5,hold_slack_ns,0.005517
kajaani_txp_1_5,max_delays_ns,1.25
kajaani_txp_1_5,period_ns,1.25
kajaani_txp_1_5,power_mw,38.1039
kajaani_txp_1_5,setup_slack_ns,0.030651
kajaani_txp_1_5,synth_cells,28319
kajaani_txp_1_5,timed_endpoints,20534
kajaani_txp_1_5,wire_length_um,302549
kajaani_txp_1_6,bench_combined_core_cycles_per_line,2.133
kajaani_txp_1_6,bench_combined_half_cycles_per_fetch,1
kajaani_txp_1_6,bench_combined_polls_per_16_slots,15
kajaani_txp_1_6,bench_core_cycles_per_line,2
kajaani_txp_1_6,bench_displaced_revisits,0
kajaani_txp_1_6,bench_half_cycles_per_fetch,1
kajaani_txp_1_6,bench_half_cycles_per_fetch_sparse,1.984
kajaani_txp_1_6,cell_area_um2,4300.76
kajaani_txp_1_6,core_area_um2,19577.6
kajaani_txp_1_6,die_area_um2,20805.5
kajaani_txp_1_6,excepted_endpoints,208
kajaani_txp_1_6,exceptions,18
kajaani_txp_1_6,hold_slack_ns,0.005196
kajaani_txp_1_6,max_delays_ns,1.25
kajaani_txp_1_6,period_ns,1.25
kajaani_txp_1_6,power_mw,38.1055
kajaani_txp_1_6,setup_slack_ns,0.030636
kajaani_txp_1_6,synth_cells,28606
kajaani_txp_1_6,timed_endpoints,20534
kajaani_txp_1_6,wire_length_um,302651
kajaani_txp_1_7,bench_combined_core_cycles_per_line,2.133
kajaani_txp_1_7,bench_combined_half_cycles_per_fetch,1
kajaani_txp_1_7,bench_combined_polls_per_16_slots,15
kajaani_txp_1_7,bench_core_cycles_per_line,2
kajaani_txp_1_7,bench_displaced_revisits,0
kajaani_txp_1_7,bench_half_cycles_per_fetch,1
kajaani_txp_1_7,bench_half_cycles_per_fetch_sparse,1.984
kajaani_txp_1_7,cell_area_um2,4333.22
kajaani_txp_1_7,core_area_um2,19577.6
kajaani_txp_1_7,die_area_um2,20805.5
kajaani_txp_1_7,excepted_endpoints,212
kajaani_txp_1_7,exceptions,16
kajaani_txp_1_7,hold_slack_ns,0.010723
kajaani_txp_1_7,max_delays_ns,1.25
kajaani_txp_1_7,period_ns,1.25
kajaani_txp_1_7,power_mw,38.4115
kajaani_txp_1_7,setup_slack_ns,0.074287
kajaani_txp_1_7,synth_cells,28406
kajaani_txp_1_7,timed_endpoints,20524
kajaani_txp_1_7,wire_length_um,302688
