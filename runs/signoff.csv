name,figure,value
hiz_slice,bench_clear_closed_cycles,9
hiz_slice,bench_tiles_per_kcycle,2000
hiz_slice,bench_tiles_per_kcycle_2x2,2000
hiz_slice,bench_visible_cycles,12
hiz_slice,bench_visible_cycles_contended,14
hiz_slice,cell_area_um2,2938.86
hiz_slice,core_area_um2,15544.1
hiz_slice,die_area_um2,16124.5
hiz_slice,excepted_endpoints,0
hiz_slice,exceptions,5
hiz_slice,hold_slack_ns,0.007093
hiz_slice,period_ns,0.9433
hiz_slice,power_mw,50.025
hiz_slice,setup_slack_ns,0.043841
hiz_slice,synth_cells,17346
hiz_slice,timed_endpoints,25637
hiz_slice,wire_length_um,162264
hiz_slice-1.2,bench_clear_closed_cycles,9
hiz_slice-1.2,bench_tiles_per_kcycle,2000
hiz_slice-1.2,bench_tiles_per_kcycle_2x2,2000
hiz_slice-1.2,bench_visible_cycles,12
hiz_slice-1.2,bench_visible_cycles_contended,14
hiz_slice-1.2,cell_area_um2,1780.09
hiz_slice-1.2,core_area_um2,13907.9
hiz_slice-1.2,die_area_um2,14468.7
hiz_slice-1.2,excepted_endpoints,0
hiz_slice-1.2,exceptions,5
hiz_slice-1.2,hold_slack_ns,0.012469
hiz_slice-1.2,period_ns,0.9433
hiz_slice-1.2,power_mw,40.0365
hiz_slice-1.2,setup_slack_ns,0.055906
hiz_slice-1.2,synth_cells,9799
hiz_slice-1.2,timed_endpoints,16037
hiz_slice-1.2,wire_length_um,123319
hiz_slice-1060,bench_clear_closed_cycles,9
hiz_slice-1060,bench_tiles_per_kcycle,2000
hiz_slice-1060,bench_tiles_per_kcycle_2x2,2000
hiz_slice-1060,bench_visible_cycles,12
hiz_slice-1060,bench_visible_cycles_contended,14
hiz_slice-1060,cell_area_um2,1780.09
hiz_slice-1060,core_area_um2,13907.9
hiz_slice-1060,die_area_um2,14468.7
hiz_slice-1060,excepted_endpoints,0
hiz_slice-1060,exceptions,5
hiz_slice-1060,hold_slack_ns,0.012469
hiz_slice-1060,period_ns,0.9433
hiz_slice-1060,power_mw,40.0365
hiz_slice-1060,setup_slack_ns,0.055906
hiz_slice-1060,synth_cells,9799
hiz_slice-1060,timed_endpoints,16037
hiz_slice-1060,wire_length_um,123319
hiz_slice-1150,bench_clear_closed_cycles,9
hiz_slice-1150,bench_tiles_per_kcycle,2000
hiz_slice-1150,bench_tiles_per_kcycle_2x2,2000
hiz_slice-1150,bench_visible_cycles,12
hiz_slice-1150,bench_visible_cycles_contended,14
hiz_slice-1150,cell_area_um2,1787.51
hiz_slice-1150,core_area_um2,13927.4
hiz_slice-1150,die_area_um2,14488.4
hiz_slice-1150,excepted_endpoints,0
hiz_slice-1150,exceptions,5
hiz_slice-1150,hold_slack_ns,0.013177
hiz_slice-1150,period_ns,0.8696
hiz_slice-1150,power_mw,41.9749
hiz_slice-1150,setup_slack_ns,0.024117
hiz_slice-1150,synth_cells,9814
hiz_slice-1150,timed_endpoints,16037
hiz_slice-1150,wire_length_um,123017
hiz_top,bench_clear_closed_cycles,9
hiz_top,bench_tiles_per_kcycle,2000
hiz_top,bench_tiles_per_kcycle_2x2,2000
hiz_top,bench_visible_cycles,12
hiz_top,bench_visible_cycles_contended,14
hiz_top,cell_area_um2,5942.53
hiz_top,core_area_um2,95848
hiz_top,die_area_um2,171502
hiz_top,excepted_endpoints,12
hiz_top,exceptions,9
hiz_top,hold_slack_ns,0.010552
hiz_top,max_delays_ns,0.9433
hiz_top,period_ns,0.9433
hiz_top,power_mw,264.195
hiz_top,setup_slack_ns,0.076278
hiz_top,synth_cells,26772
hiz_top,timed_endpoints,47094
hiz_top,wire_length_um,678576
hiz_top-1.2,bench_clear_closed_cycles,9
hiz_top-1.2,bench_drain_cycles,14
hiz_top-1.2,bench_tiles_per_kcycle,2000
hiz_top-1.2,bench_tiles_per_kcycle_2x2,2000
hiz_top-1.2,bench_visible_cycles,12
hiz_top-1.2,bench_visible_cycles_contended,14
hiz_top-1.2,cell_area_um2,5624.56
hiz_top-1.2,core_area_um2,86961.4
hiz_top-1.2,die_area_um2,155689
hiz_top-1.2,excepted_endpoints,12
hiz_top-1.2,exceptions,9
hiz_top-1.2,hold_slack_ns,0.01278
hiz_top-1.2,inserted_cells,11308
hiz_top-1.2,max_delays_ns,0.9433
hiz_top-1.2,period_ns,0.9433
hiz_top-1.2,power_mw,205.8
hiz_top-1.2,setup_slack_ns,0.029773
hiz_top-1.2,synth_cells,26751
hiz_top-1.2,timed_endpoints,47118
hiz_top-1.2,wire_length_um,626780
hiz_top-1060,bench_clear_closed_cycles,9
hiz_top-1060,bench_drain_cycles,14
hiz_top-1060,bench_tiles_per_kcycle,2000
hiz_top-1060,bench_tiles_per_kcycle_2x2,2000
hiz_top-1060,bench_visible_cycles,12
hiz_top-1060,bench_visible_cycles_contended,14
hiz_top-1060,cell_area_um2,5512.36
hiz_top-1060,core_area_um2,86961.4
hiz_top-1060,die_area_um2,155689
hiz_top-1060,excepted_endpoints,12
hiz_top-1060,exceptions,9
hiz_top-1060,hold_slack_ns,0.011322
hiz_top-1060,inserted_cells,10550
hiz_top-1060,max_delays_ns,0.9433
hiz_top-1060,period_ns,0.9433
hiz_top-1060,power_mw,205.835
hiz_top-1060,setup_slack_ns,0.077592
hiz_top-1060,synth_cells,26758
hiz_top-1060,timed_endpoints,47118
hiz_top-1060,wire_length_um,626228
hiz_top-1150,bench_clear_closed_cycles,9
hiz_top-1150,bench_drain_cycles,14
hiz_top-1150,bench_tiles_per_kcycle,2000
hiz_top-1150,bench_tiles_per_kcycle_2x2,2000
hiz_top-1150,bench_visible_cycles,12
hiz_top-1150,bench_visible_cycles_contended,14
hiz_top-1150,cell_area_um2,5525.37
hiz_top-1150,core_area_um2,87067.2
hiz_top-1150,die_area_um2,155877
hiz_top-1150,excepted_endpoints,12
hiz_top-1150,exceptions,9
hiz_top-1150,hold_slack_ns,0.012389
hiz_top-1150,inserted_cells,10718
hiz_top-1150,max_delays_ns,0.8696
hiz_top-1150,period_ns,0.8696
hiz_top-1150,power_mw,216.832
hiz_top-1150,setup_slack_ns,0.027993
hiz_top-1150,synth_cells,27202
hiz_top-1150,timed_endpoints,47118
hiz_top-1150,wire_length_um,639806
hiz_top_eco,bench_clear_closed_cycles,9
hiz_top_eco,bench_drain_cycles,14
hiz_top_eco,bench_tiles_per_kcycle,2000
hiz_top_eco,bench_tiles_per_kcycle_2x2,2000
hiz_top_eco,bench_visible_cycles,12
hiz_top_eco,bench_visible_cycles_contended,14
hiz_top_eco,cell_area_um2,5943.17
hiz_top_eco,core_area_um2,95848
hiz_top_eco,die_area_um2,171502
hiz_top_eco,excepted_endpoints,12
hiz_top_eco,exceptions,9
hiz_top_eco,hold_slack_ns,0.012103
hiz_top_eco,max_delays_ns,0.9433
hiz_top_eco,period_ns,0.9433
hiz_top_eco,power_mw,264.201
hiz_top_eco,setup_slack_ns,0.076268
hiz_top_eco,synth_cells,26505
hiz_top_eco,timed_endpoints,47094
hiz_top_eco,wire_length_um,678712
