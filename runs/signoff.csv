name,figure,value
ppg_lane,bench_symbols_per_wclk,96
ppg_lane,bench_workload_end_ns,7374
ppg_lane,bench_workload_start_ns,4803
ppg_lane,cell_area_um2,4763.67
ppg_lane,core_area_um2,7672.35
ppg_lane,die_area_um2,7874.6
ppg_lane,excepted_endpoints,3024
ppg_lane,exceptions,18
ppg_lane,hold_slack_ns,0.010223
ppg_lane,max_delays_ns,10.857
ppg_lane,multicycles,-1
ppg_lane,period_ns,0.857
ppg_lane,power_mw,15.859
ppg_lane,setup_slack_ns,0.034118
ppg_lane,synth_cells,26659
ppg_lane,timed_endpoints,24904
ppg_lane,wire_length_um,196661
ppg_lane_1g25,bench_symbols_per_wclk,96
ppg_lane_1g25,bench_workload_end_ns,6884
ppg_lane_1g25,bench_workload_start_ns,4484
ppg_lane_1g25,cell_area_um2,4758.05
ppg_lane_1g25,core_area_um2,7672.35
ppg_lane_1g25,die_area_um2,7874.6
ppg_lane_1g25,excepted_endpoints,3024
ppg_lane_1g25,exceptions,18
ppg_lane_1g25,hold_slack_ns,0.008464
ppg_lane_1g25,max_delays_ns,10.8
ppg_lane_1g25,multicycles,-1
ppg_lane_1g25,period_ns,0.8
ppg_lane_1g25,power_mw,16.7166
ppg_lane_1g25,setup_slack_ns,0.028554
ppg_lane_1g25,synth_cells,26716
ppg_lane_1g25,timed_endpoints,24904
ppg_lane_1g25,wire_length_um,183235
ppg_lane_1g25_eco1,bench_symbols_per_wclk,96
ppg_lane_1g25_eco1,bench_workload_end_ns,6909
ppg_lane_1g25_eco1,bench_workload_start_ns,4510
ppg_lane_1g25_eco1,cell_area_um2,4760.28
ppg_lane_1g25_eco1,core_area_um2,7672.35
ppg_lane_1g25_eco1,die_area_um2,7874.6
ppg_lane_1g25_eco1,excepted_endpoints,3032
ppg_lane_1g25_eco1,exceptions,18
ppg_lane_1g25_eco1,hold_slack_ns,0.00841
ppg_lane_1g25_eco1,max_delays_ns,10.8
ppg_lane_1g25_eco1,multicycles,-1
ppg_lane_1g25_eco1,period_ns,0.8
ppg_lane_1g25_eco1,power_mw,16.7136
ppg_lane_1g25_eco1,setup_slack_ns,0.028554
ppg_lane_1g25_eco1,synth_cells,26770
ppg_lane_1g25_eco1,timed_endpoints,24918
ppg_lane_1g25_eco1,wire_length_um,183637
ppg_lane_eco1,bench_symbols_per_wclk,96
ppg_lane_eco1,bench_workload_end_ns,7401
ppg_lane_eco1,bench_workload_start_ns,4831
ppg_lane_eco1,cell_area_um2,4766.22
ppg_lane_eco1,core_area_um2,7672.35
ppg_lane_eco1,die_area_um2,7874.6
ppg_lane_eco1,excepted_endpoints,3032
ppg_lane_eco1,exceptions,18
ppg_lane_eco1,hold_slack_ns,0.010394
ppg_lane_eco1,max_delays_ns,10.857
ppg_lane_eco1,multicycles,-1
ppg_lane_eco1,period_ns,0.857
ppg_lane_eco1,power_mw,15.8575
ppg_lane_eco1,setup_slack_ns,0.033692
ppg_lane_eco1,synth_cells,26748
ppg_lane_eco1,timed_endpoints,24918
ppg_lane_eco1,wire_length_um,197245
ppg_top,bench_symbols_per_wclk,96
ppg_top,bench_workload_end_ns,7374
ppg_top,bench_workload_start_ns,4803
ppg_top,cell_area_um2,3493.72
ppg_top,core_area_um2,66008.9
ppg_top,die_area_um2,66008.9
ppg_top,excepted_endpoints,6760
ppg_top,exceptions,20
ppg_top,hold_slack_ns,0.007039
ppg_top,max_delays_ns,12.571
ppg_top,multicycles,-1
ppg_top,period_ns,0.857
ppg_top,power_mw,170.164
ppg_top,setup_slack_ns,0.000873
ppg_top,synth_cells,13246
ppg_top,timed_endpoints,25578
ppg_top,wire_length_um,382201
ppg_top_1g25,bench_symbols_per_wclk,96
ppg_top_1g25,bench_workload_end_ns,6884
ppg_top_1g25,bench_workload_start_ns,4484
ppg_top_1g25,cell_area_um2,3719.66
ppg_top_1g25,core_area_um2,66008.9
ppg_top_1g25,die_area_um2,66008.9
ppg_top_1g25,excepted_endpoints,6760
ppg_top_1g25,exceptions,20
ppg_top_1g25,hold_slack_ns,0.009914
ppg_top_1g25,max_delays_ns,12.4
ppg_top_1g25,multicycles,-1
ppg_top_1g25,period_ns,0.8
ppg_top_1g25,power_mw,181.6
ppg_top_1g25,setup_slack_ns,0.007375
ppg_top_1g25,synth_cells,13167
ppg_top_1g25,timed_endpoints,25578
ppg_top_1g25,wire_length_um,401615
ppg_top_1g25_eco1,bench_symbols_per_wclk,96
ppg_top_1g25_eco1,bench_workload_end_ns,6909
ppg_top_1g25_eco1,bench_workload_start_ns,4510
ppg_top_1g25_eco1,cell_area_um2,3744.61
ppg_top_1g25_eco1,core_area_um2,66008.9
ppg_top_1g25_eco1,die_area_um2,66008.9
ppg_top_1g25_eco1,excepted_endpoints,6792
ppg_top_1g25_eco1,exceptions,20
ppg_top_1g25_eco1,hold_slack_ns,0.009914
ppg_top_1g25_eco1,max_delays_ns,12.4
ppg_top_1g25_eco1,multicycles,-1
ppg_top_1g25_eco1,period_ns,0.8
ppg_top_1g25_eco1,power_mw,181.601
ppg_top_1g25_eco1,setup_slack_ns,0.00727
ppg_top_1g25_eco1,synth_cells,13077
ppg_top_1g25_eco1,timed_endpoints,25634
ppg_top_1g25_eco1,wire_length_um,409460
ppg_top_eco1,bench_symbols_per_wclk,96
ppg_top_eco1,bench_workload_end_ns,7401
ppg_top_eco1,bench_workload_start_ns,4831
ppg_top_eco1,cell_area_um2,3523.58
ppg_top_eco1,core_area_um2,66008.9
ppg_top_eco1,die_area_um2,66008.9
ppg_top_eco1,excepted_endpoints,6792
ppg_top_eco1,exceptions,20
ppg_top_eco1,hold_slack_ns,0.008779
ppg_top_eco1,max_delays_ns,12.571
ppg_top_eco1,multicycles,-1
ppg_top_eco1,period_ns,0.857
ppg_top_eco1,power_mw,170.169
ppg_top_eco1,setup_slack_ns,0.012131
ppg_top_eco1,synth_cells,13326
ppg_top_eco1,timed_endpoints,25634
ppg_top_eco1,wire_length_um,392449
