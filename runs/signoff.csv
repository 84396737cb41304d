name,figure,value
ppg_lane,bench_symbols_per_wclk,96
ppg_lane,bench_workload_end_ns,7374
ppg_lane,bench_workload_start_ns,4803
ppg_lane,cell_area_um2,4739.9
ppg_lane,core_area_um2,7672.35
ppg_lane,die_area_um2,7874.6
ppg_lane,excepted_endpoints,3024
ppg_lane,exceptions,18
ppg_lane,hold_slack_ns,0.009244
ppg_lane,max_delays_ns,10.857
ppg_lane,multicycles,-1
ppg_lane,period_ns,0.857
ppg_lane,power_mw,15.6487
ppg_lane,setup_slack_ns,0.030845
ppg_lane,synth_cells,26659
ppg_lane,timed_endpoints,24876
ppg_lane,wire_length_um,187788
ppg_lane_1g25,bench_symbols_per_wclk,96
ppg_lane_1g25,bench_workload_end_ns,6884
ppg_lane_1g25,bench_workload_start_ns,4484
ppg_lane_1g25,cell_area_um2,4739.48
ppg_lane_1g25,core_area_um2,7672.35
ppg_lane_1g25,die_area_um2,7874.6
ppg_lane_1g25,excepted_endpoints,3024
ppg_lane_1g25,exceptions,18
ppg_lane_1g25,hold_slack_ns,0.009206
ppg_lane_1g25,max_delays_ns,10.8
ppg_lane_1g25,multicycles,-1
ppg_lane_1g25,period_ns,0.8
ppg_lane_1g25,power_mw,16.6517
ppg_lane_1g25,setup_slack_ns,0.031077
ppg_lane_1g25,synth_cells,26716
ppg_lane_1g25,timed_endpoints,24876
ppg_lane_1g25,wire_length_um,183614
ppg_lane_1g25_eco1,bench_symbols_per_wclk,96
ppg_lane_1g25_eco1,bench_workload_end_ns,6909
ppg_lane_1g25_eco1,bench_workload_start_ns,4510
ppg_lane_1g25_eco1,cell_area_um2,4741.78
ppg_lane_1g25_eco1,core_area_um2,7672.35
ppg_lane_1g25_eco1,die_area_um2,7874.6
ppg_lane_1g25_eco1,excepted_endpoints,3032
ppg_lane_1g25_eco1,exceptions,18
ppg_lane_1g25_eco1,hold_slack_ns,0.009206
ppg_lane_1g25_eco1,max_delays_ns,10.8
ppg_lane_1g25_eco1,multicycles,-1
ppg_lane_1g25_eco1,period_ns,0.8
ppg_lane_1g25_eco1,power_mw,16.649
ppg_lane_1g25_eco1,setup_slack_ns,0.031077
ppg_lane_1g25_eco1,synth_cells,26770
ppg_lane_1g25_eco1,timed_endpoints,24890
ppg_lane_1g25_eco1,wire_length_um,184041
ppg_lane_eco1,bench_symbols_per_wclk,96
ppg_lane_eco1,bench_workload_end_ns,7401
ppg_lane_eco1,bench_workload_start_ns,4831
ppg_lane_eco1,cell_area_um2,4742.35
ppg_lane_eco1,core_area_um2,7672.35
ppg_lane_eco1,die_area_um2,7874.6
ppg_lane_eco1,excepted_endpoints,3032
ppg_lane_eco1,exceptions,18
ppg_lane_eco1,hold_slack_ns,0.009096
ppg_lane_eco1,max_delays_ns,10.857
ppg_lane_eco1,multicycles,-1
ppg_lane_eco1,period_ns,0.857
ppg_lane_eco1,power_mw,15.647
ppg_lane_eco1,setup_slack_ns,0.030845
ppg_lane_eco1,synth_cells,26748
ppg_lane_eco1,timed_endpoints,24890
ppg_lane_eco1,wire_length_um,188352
ppg_top,bench_symbols_per_wclk,96
ppg_top,bench_workload_end_ns,7374
ppg_top,bench_workload_start_ns,4803
ppg_top,cell_area_um2,3549.34
ppg_top,core_area_um2,66008.9
ppg_top,die_area_um2,66008.9
ppg_top,excepted_endpoints,6760
ppg_top,exceptions,20
ppg_top,hold_slack_ns,0.005337
ppg_top,max_delays_ns,12.571
ppg_top,multicycles,-1
ppg_top,period_ns,0.857
ppg_top,power_mw,169.533
ppg_top,setup_slack_ns,0.013223
ppg_top,synth_cells,13242
ppg_top,timed_endpoints,25538
ppg_top,wire_length_um,397001
ppg_top_1g25,bench_symbols_per_wclk,96
ppg_top_1g25,bench_workload_end_ns,6884
ppg_top_1g25,bench_workload_start_ns,4484
ppg_top_1g25,cell_area_um2,3481.24
ppg_top_1g25,core_area_um2,66008.9
ppg_top_1g25,die_area_um2,66008.9
ppg_top_1g25,excepted_endpoints,6760
ppg_top_1g25,exceptions,20
ppg_top_1g25,hold_slack_ns,0.008442
ppg_top_1g25,max_delays_ns,12.4
ppg_top_1g25,multicycles,-1
ppg_top_1g25,period_ns,0.8
ppg_top_1g25,power_mw,181.142
ppg_top_1g25,setup_slack_ns,0.010849
ppg_top_1g25,synth_cells,13260
ppg_top_1g25,timed_endpoints,25538
ppg_top_1g25,wire_length_um,395060
ppg_top_1g25_eco1,bench_symbols_per_wclk,96
ppg_top_1g25_eco1,bench_workload_end_ns,6909
ppg_top_1g25_eco1,bench_workload_start_ns,4510
ppg_top_1g25_eco1,cell_area_um2,3499.78
ppg_top_1g25_eco1,core_area_um2,66008.9
ppg_top_1g25_eco1,die_area_um2,66008.9
ppg_top_1g25_eco1,excepted_endpoints,6792
ppg_top_1g25_eco1,exceptions,20
ppg_top_1g25_eco1,hold_slack_ns,0.008987
ppg_top_1g25_eco1,max_delays_ns,12.4
ppg_top_1g25_eco1,multicycles,-1
ppg_top_1g25_eco1,period_ns,0.8
ppg_top_1g25_eco1,power_mw,181.138
ppg_top_1g25_eco1,setup_slack_ns,0.011022
ppg_top_1g25_eco1,synth_cells,13269
ppg_top_1g25_eco1,timed_endpoints,25594
ppg_top_1g25_eco1,wire_length_um,401938
ppg_top_eco1,bench_symbols_per_wclk,96
ppg_top_eco1,bench_workload_end_ns,7401
ppg_top_eco1,bench_workload_start_ns,4831
ppg_top_eco1,cell_area_um2,3565.48
ppg_top_eco1,core_area_um2,66008.9
ppg_top_eco1,die_area_um2,66008.9
ppg_top_eco1,excepted_endpoints,6792
ppg_top_eco1,exceptions,20
ppg_top_eco1,hold_slack_ns,0.005386
ppg_top_eco1,max_delays_ns,12.571
ppg_top_eco1,multicycles,-1
ppg_top_eco1,period_ns,0.857
ppg_top_eco1,power_mw,169.529
ppg_top_eco1,setup_slack_ns,0.013223
ppg_top_eco1,synth_cells,13163
ppg_top_eco1,timed_endpoints,25594
ppg_top_eco1,wire_length_um,402290
