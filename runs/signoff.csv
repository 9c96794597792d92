name,figure,value
hornblende_dmc,bench_cycles,39454
hornblende_dmc,bench_slot_use_pct,100
hornblende_dmc,bench_workload_end_ns,273519
hornblende_dmc,bench_workload_start_ns,209519
hornblende_dmc,cell_area_um2,845282
hornblende_dmc,core_area_um2,2.28271e+06
hornblende_dmc,die_area_um2,2.35066e+06
hornblende_dmc,die_aspect,1.5966
hornblende_dmc,excepted_endpoints,4591
hornblende_dmc,exceptions,30
hornblende_dmc,hold_slack_ns,0.080357
hornblende_dmc,max_delays_ns,77.142
hornblende_dmc,multicycles,1
hornblende_dmc,period_ns,7.142
hornblende_dmc,power_mw,22.2788
hornblende_dmc,setup_slack_ns,0.347796
hornblende_dmc,synth_cells,26951
hornblende_dmc,timed_endpoints,39225
hornblende_dmc,wire_length_um,4.13366e+06
hornblende_dmc_160,bench_cycles,45020
hornblende_dmc_160,bench_reset_apb_sweep_applied,6
hornblende_dmc_160,bench_reset_apb_sweep_kept,14
hornblende_dmc_160,bench_reset_pins_edges_checked,43
hornblende_dmc_160,bench_slot_use_pct,100
hornblende_dmc_160,bench_workload_end_ns,273519
hornblende_dmc_160,bench_workload_start_ns,209519
hornblende_dmc_160,cell_area_um2,853220
hornblende_dmc_160,core_area_um2,2.28271e+06
hornblende_dmc_160,die_area_um2,2.35066e+06
hornblende_dmc_160,die_aspect,1.5966
hornblende_dmc_160,excepted_endpoints,4591
hornblende_dmc_160,exceptions,30
hornblende_dmc_160,hold_slack_ns,0.086221
hornblende_dmc_160,max_delays_ns,76.25
hornblende_dmc_160,multicycles,1
hornblende_dmc_160,period_ns,6.25
hornblende_dmc_160,power_mw,24.5312
hornblende_dmc_160,setup_slack_ns,0.089199
hornblende_dmc_160,synth_cells,26905
hornblende_dmc_160,timed_endpoints,39215
hornblende_dmc_160,wire_length_um,4.04783e+06
hornblende_dmc_eco,bench_cycles,39454
hornblende_dmc_eco,bench_reset_apb_sweep_applied,6
hornblende_dmc_eco,bench_reset_apb_sweep_kept,14
hornblende_dmc_eco,bench_reset_pins_edges_checked,42
hornblende_dmc_eco,bench_slot_use_pct,100
hornblende_dmc_eco,bench_workload_end_ns,273519
hornblende_dmc_eco,bench_workload_start_ns,209519
hornblende_dmc_eco,cell_area_um2,851511
hornblende_dmc_eco,core_area_um2,2.28271e+06
hornblende_dmc_eco,die_area_um2,2.35066e+06
hornblende_dmc_eco,die_aspect,1.5966
hornblende_dmc_eco,excepted_endpoints,4591
hornblende_dmc_eco,exceptions,30
hornblende_dmc_eco,hold_slack_ns,0.08037
hornblende_dmc_eco,max_delays_ns,77.142
hornblende_dmc_eco,multicycles,1
hornblende_dmc_eco,period_ns,7.142
hornblende_dmc_eco,power_mw,22.2849
hornblende_dmc_eco,setup_slack_ns,0.347526
hornblende_dmc_eco,synth_cells,26947
hornblende_dmc_eco,timed_endpoints,39230
hornblende_dmc_eco,wire_length_um,4.14408e+06
hornblende_dmc_fixes,bench_cycles,39341
hornblende_dmc_fixes,bench_read_return_margin_min_ns,5
hornblende_dmc_fixes,bench_read_return_max_ns,284.2
hornblende_dmc_fixes,bench_reset_apb_sweep_applied,6
hornblende_dmc_fixes,bench_reset_apb_sweep_kept,14
hornblende_dmc_fixes,bench_reset_pins_edges_checked,42
hornblende_dmc_fixes,bench_slot_use_pct,100
hornblende_dmc_fixes,bench_workload_end_ns,273519
hornblende_dmc_fixes,bench_workload_start_ns,209519
hornblende_dmc_fixes,bench_writeback_distance_max_slots,5
hornblende_dmc_fixes,cell_area_um2,895102
hornblende_dmc_fixes,core_area_um2,2.28271e+06
hornblende_dmc_fixes,die_area_um2,2.35066e+06
hornblende_dmc_fixes,die_aspect,1.5966
hornblende_dmc_fixes,excepted_endpoints,4892
hornblende_dmc_fixes,exceptions,31
hornblende_dmc_fixes,hold_slack_ns,0.025272
hornblende_dmc_fixes,max_delays_ns,78.342
hornblende_dmc_fixes,multicycles,1
hornblende_dmc_fixes,period_ns,7.142
hornblende_dmc_fixes,power_mw,23.0759
hornblende_dmc_fixes,setup_slack_ns,-0.058462
hornblende_dmc_fixes,synth_cells,28070
hornblende_dmc_fixes,timed_endpoints,41216
hornblende_dmc_fixes,wire_length_um,4.11012e+06
hornblende_dmc_metal,bench_cycles,39454
hornblende_dmc_metal,bench_reset_apb_sweep_applied,6
hornblende_dmc_metal,bench_reset_apb_sweep_kept,14
hornblende_dmc_metal,bench_reset_pins_edges_checked,42
hornblende_dmc_metal,bench_slot_use_pct,100
hornblende_dmc_metal,bench_workload_end_ns,273519
hornblende_dmc_metal,bench_workload_start_ns,209519
hornblende_dmc_metal,cell_area_um2,851511
hornblende_dmc_metal,core_area_um2,2.28271e+06
hornblende_dmc_metal,die_area_um2,2.35066e+06
hornblende_dmc_metal,die_aspect,1.5966
hornblende_dmc_metal,excepted_endpoints,4591
hornblende_dmc_metal,exceptions,30
hornblende_dmc_metal,hold_slack_ns,0.08037
hornblende_dmc_metal,max_delays_ns,77.142
hornblende_dmc_metal,multicycles,1
hornblende_dmc_metal,period_ns,7.142
hornblende_dmc_metal,power_mw,22.288
hornblende_dmc_metal,setup_slack_ns,0.347526
hornblende_dmc_metal,synth_cells,26897
hornblende_dmc_metal,timed_endpoints,39235
hornblende_dmc_metal,wire_length_um,4.14583e+06
