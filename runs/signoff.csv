name,figure,value
ppg_lane,bench_symbols_per_wclk,96
ppg_lane,bench_workload_end_ns,7374
ppg_lane,bench_workload_start_ns,4803
ppg_lane,cell_area_um2,4757.03
ppg_lane,core_area_um2,7672.35
ppg_lane,die_area_um2,7874.6
ppg_lane,excepted_endpoints,3024
ppg_lane,exceptions,18
ppg_lane,hold_slack_ns,0.008905
ppg_lane,max_delays_ns,10.857
ppg_lane,multicycles,-1
ppg_lane,period_ns,0.857
ppg_lane,power_mw,15.7803
ppg_lane,setup_slack_ns,0.03573
ppg_lane,synth_cells,26659
ppg_lane,timed_endpoints,24904
ppg_lane,wire_length_um,196625
ppg_lane_1g25,bench_symbols_per_wclk,96
ppg_lane_1g25,bench_workload_end_ns,6884
ppg_lane_1g25,bench_workload_start_ns,4484
ppg_lane_1g25,cell_area_um2,4755.19
ppg_lane_1g25,core_area_um2,7672.35
ppg_lane_1g25,die_area_um2,7874.6
ppg_lane_1g25,excepted_endpoints,3024
ppg_lane_1g25,exceptions,18
ppg_lane_1g25,hold_slack_ns,0.009459
ppg_lane_1g25,max_delays_ns,10.8
ppg_lane_1g25,multicycles,-1
ppg_lane_1g25,period_ns,0.8
ppg_lane_1g25,power_mw,16.6669
ppg_lane_1g25,setup_slack_ns,0.028595
ppg_lane_1g25,synth_cells,26716
ppg_lane_1g25,timed_endpoints,24904
ppg_lane_1g25,wire_length_um,185031
ppg_lane_1g25_eco1,bench_symbols_per_wclk,96
ppg_lane_1g25_eco1,bench_workload_end_ns,6909
ppg_lane_1g25_eco1,bench_workload_start_ns,4510
ppg_lane_1g25_eco1,cell_area_um2,4757.57
ppg_lane_1g25_eco1,core_area_um2,7672.35
ppg_lane_1g25_eco1,die_area_um2,7874.6
ppg_lane_1g25_eco1,excepted_endpoints,3032
ppg_lane_1g25_eco1,exceptions,18
ppg_lane_1g25_eco1,hold_slack_ns,0.00977
ppg_lane_1g25_eco1,max_delays_ns,10.8
ppg_lane_1g25_eco1,multicycles,-1
ppg_lane_1g25_eco1,period_ns,0.8
ppg_lane_1g25_eco1,power_mw,16.6646
ppg_lane_1g25_eco1,setup_slack_ns,0.028595
ppg_lane_1g25_eco1,synth_cells,26770
ppg_lane_1g25_eco1,timed_endpoints,24918
ppg_lane_1g25_eco1,wire_length_um,185458
ppg_lane_1g25_eco3,bench_symbols_per_wclk,96
ppg_lane_1g25_eco3,bench_workload_end_ns,7012
ppg_lane_1g25_eco3,bench_workload_start_ns,4612
ppg_lane_1g25_eco3,cell_area_um2,4757.86
ppg_lane_1g25_eco3,core_area_um2,7672.35
ppg_lane_1g25_eco3,die_area_um2,7874.6
ppg_lane_1g25_eco3,excepted_endpoints,3036
ppg_lane_1g25_eco3,exceptions,18
ppg_lane_1g25_eco3,hold_slack_ns,0.00977
ppg_lane_1g25_eco3,max_delays_ns,10.8
ppg_lane_1g25_eco3,multicycles,-1
ppg_lane_1g25_eco3,period_ns,0.8
ppg_lane_1g25_eco3,power_mw,16.6186
ppg_lane_1g25_eco3,setup_slack_ns,0.028595
ppg_lane_1g25_eco3,synth_cells,26765
ppg_lane_1g25_eco3,timed_endpoints,24918
ppg_lane_1g25_eco3,wire_length_um,185489
ppg_lane_eco1,bench_symbols_per_wclk,96
ppg_lane_eco1,bench_workload_end_ns,7401
ppg_lane_eco1,bench_workload_start_ns,4831
ppg_lane_eco1,cell_area_um2,4759.31
ppg_lane_eco1,core_area_um2,7672.35
ppg_lane_eco1,die_area_um2,7874.6
ppg_lane_eco1,excepted_endpoints,3032
ppg_lane_eco1,exceptions,18
ppg_lane_eco1,hold_slack_ns,0.008905
ppg_lane_eco1,max_delays_ns,10.857
ppg_lane_eco1,multicycles,-1
ppg_lane_eco1,period_ns,0.857
ppg_lane_eco1,power_mw,15.7792
ppg_lane_eco1,setup_slack_ns,0.022368
ppg_lane_eco1,synth_cells,26748
ppg_lane_eco1,timed_endpoints,24918
ppg_lane_eco1,wire_length_um,197240
ppg_lane_eco3,bench_symbols_per_wclk,96
ppg_lane_eco3,bench_workload_end_ns,7511
ppg_lane_eco3,bench_workload_start_ns,4940
ppg_lane_eco3,cell_area_um2,4760.06
ppg_lane_eco3,core_area_um2,7672.35
ppg_lane_eco3,die_area_um2,7874.6
ppg_lane_eco3,excepted_endpoints,3036
ppg_lane_eco3,exceptions,18
ppg_lane_eco3,hold_slack_ns,0.008905
ppg_lane_eco3,max_delays_ns,10.857
ppg_lane_eco3,multicycles,-1
ppg_lane_eco3,period_ns,0.857
ppg_lane_eco3,power_mw,15.7363
ppg_lane_eco3,setup_slack_ns,0.022401
ppg_lane_eco3,synth_cells,26708
ppg_lane_eco3,timed_endpoints,24918
ppg_lane_eco3,wire_length_um,197280
ppg_top,bench_symbols_per_wclk,96
ppg_top,bench_workload_end_ns,7374
ppg_top,bench_workload_start_ns,4803
ppg_top,cell_area_um2,3503.65
ppg_top,core_area_um2,66008.9
ppg_top,die_area_um2,66008.9
ppg_top,excepted_endpoints,6760
ppg_top,exceptions,20
ppg_top,hold_slack_ns,0.008594
ppg_top,max_delays_ns,12.571
ppg_top,multicycles,-1
ppg_top,period_ns,0.857
ppg_top,power_mw,169.88
ppg_top,setup_slack_ns,0.017233
ppg_top,synth_cells,13241
ppg_top,timed_endpoints,25578
ppg_top,wire_length_um,385886
ppg_top_1g25,bench_symbols_per_wclk,96
ppg_top_1g25,bench_workload_end_ns,6884
ppg_top_1g25,bench_workload_start_ns,4484
ppg_top_1g25,cell_area_um2,3465.9
ppg_top_1g25,core_area_um2,66008.9
ppg_top_1g25,die_area_um2,66008.9
ppg_top_1g25,excepted_endpoints,6760
ppg_top_1g25,exceptions,20
ppg_top_1g25,hold_slack_ns,0.008793
ppg_top_1g25,max_delays_ns,12.4
ppg_top_1g25,multicycles,-1
ppg_top_1g25,period_ns,0.8
ppg_top_1g25,power_mw,180.979
ppg_top_1g25,setup_slack_ns,0.007681
ppg_top_1g25,synth_cells,13161
ppg_top_1g25,timed_endpoints,25578
ppg_top_1g25,wire_length_um,357406
ppg_top_1g25_eco1,bench_symbols_per_wclk,96
ppg_top_1g25_eco1,bench_workload_end_ns,6909
ppg_top_1g25_eco1,bench_workload_start_ns,4510
ppg_top_1g25_eco1,cell_area_um2,3482.93
ppg_top_1g25_eco1,core_area_um2,66008.9
ppg_top_1g25_eco1,die_area_um2,66008.9
ppg_top_1g25_eco1,excepted_endpoints,6792
ppg_top_1g25_eco1,exceptions,20
ppg_top_1g25_eco1,hold_slack_ns,0.009441
ppg_top_1g25_eco1,max_delays_ns,12.4
ppg_top_1g25_eco1,multicycles,-1
ppg_top_1g25_eco1,period_ns,0.8
ppg_top_1g25_eco1,power_mw,180.973
ppg_top_1g25_eco1,setup_slack_ns,0.004538
ppg_top_1g25_eco1,synth_cells,13317
ppg_top_1g25_eco1,timed_endpoints,25634
ppg_top_1g25_eco1,wire_length_um,362842
ppg_top_1g25_eco2,bench_symbols_per_wclk,96
ppg_top_1g25_eco2,bench_workload_end_ns,6909
ppg_top_1g25_eco2,bench_workload_start_ns,4510
ppg_top_1g25_eco2,cell_area_um2,3482.93
ppg_top_1g25_eco2,core_area_um2,66008.9
ppg_top_1g25_eco2,die_area_um2,66008.9
ppg_top_1g25_eco2,excepted_endpoints,6792
ppg_top_1g25_eco2,exceptions,20
ppg_top_1g25_eco2,hold_slack_ns,0.009441
ppg_top_1g25_eco2,max_delays_ns,12.4
ppg_top_1g25_eco2,multicycles,-1
ppg_top_1g25_eco2,period_ns,0.8
ppg_top_1g25_eco2,power_mw,180.974
ppg_top_1g25_eco2,setup_slack_ns,0.004863
ppg_top_1g25_eco2,synth_cells,13307
ppg_top_1g25_eco2,timed_endpoints,25636
ppg_top_1g25_eco2,wire_length_um,363199
ppg_top_1g25_eco3,bench_symbols_per_wclk,96
ppg_top_1g25_eco3,bench_workload_end_ns,7012
ppg_top_1g25_eco3,bench_workload_start_ns,4612
ppg_top_1g25_eco3,cell_area_um2,3487.07
ppg_top_1g25_eco3,core_area_um2,66008.9
ppg_top_1g25_eco3,die_area_um2,66008.9
ppg_top_1g25_eco3,excepted_endpoints,6792
ppg_top_1g25_eco3,exceptions,20
ppg_top_1g25_eco3,hold_slack_ns,0.009441
ppg_top_1g25_eco3,max_delays_ns,12.4
ppg_top_1g25_eco3,multicycles,-1
ppg_top_1g25_eco3,period_ns,0.8
ppg_top_1g25_eco3,power_mw,180.764
ppg_top_1g25_eco3,setup_slack_ns,0.00479
ppg_top_1g25_eco3,synth_cells,13370
ppg_top_1g25_eco3,timed_endpoints,25636
ppg_top_1g25_eco3,wire_length_um,363462
ppg_top_eco1,bench_symbols_per_wclk,96
ppg_top_eco1,bench_workload_end_ns,7401
ppg_top_eco1,bench_workload_start_ns,4831
ppg_top_eco1,cell_area_um2,3520.33
ppg_top_eco1,core_area_um2,66008.9
ppg_top_eco1,die_area_um2,66008.9
ppg_top_eco1,excepted_endpoints,6792
ppg_top_eco1,exceptions,20
ppg_top_eco1,hold_slack_ns,0.008594
ppg_top_eco1,max_delays_ns,12.571
ppg_top_eco1,multicycles,-1
ppg_top_eco1,period_ns,0.857
ppg_top_eco1,power_mw,169.878
ppg_top_eco1,setup_slack_ns,0.017233
ppg_top_eco1,synth_cells,13338
ppg_top_eco1,timed_endpoints,25634
ppg_top_eco1,wire_length_um,391537
ppg_top_eco2,bench_symbols_per_wclk,96
ppg_top_eco2,bench_workload_end_ns,7401
ppg_top_eco2,bench_workload_start_ns,4831
ppg_top_eco2,cell_area_um2,3520.33
ppg_top_eco2,core_area_um2,66008.9
ppg_top_eco2,die_area_um2,66008.9
ppg_top_eco2,excepted_endpoints,6792
ppg_top_eco2,exceptions,20
ppg_top_eco2,hold_slack_ns,0.008594
ppg_top_eco2,max_delays_ns,12.571
ppg_top_eco2,multicycles,-1
ppg_top_eco2,period_ns,0.857
ppg_top_eco2,power_mw,169.879
ppg_top_eco2,setup_slack_ns,0.017127
ppg_top_eco2,synth_cells,13197
ppg_top_eco2,timed_endpoints,25636
ppg_top_eco2,wire_length_um,391934
ppg_top_eco3,bench_symbols_per_wclk,96
ppg_top_eco3,bench_workload_end_ns,7511
ppg_top_eco3,bench_workload_start_ns,4940
ppg_top_eco3,cell_area_um2,3524.22
ppg_top_eco3,core_area_um2,66008.9
ppg_top_eco3,die_area_um2,66008.9
ppg_top_eco3,excepted_endpoints,6792
ppg_top_eco3,exceptions,20
ppg_top_eco3,hold_slack_ns,0.008594
ppg_top_eco3,max_delays_ns,12.571
ppg_top_eco3,multicycles,-1
ppg_top_eco3,period_ns,0.857
ppg_top_eco3,power_mw,169.683
ppg_top_eco3,setup_slack_ns,0.017233
ppg_top_eco3,synth_cells,13251
ppg_top_eco3,timed_endpoints,25636
ppg_top_eco3,wire_length_um,392133
