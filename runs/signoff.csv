name,figure,value
lnb_part,bench_row_cycles,512
lnb_part,bench_short_row_cycles,86
lnb_part,bench_workload_end_ns,133710
lnb_part,bench_workload_start_ns,127372
lnb_part,cell_area_um2,6818.37
lnb_part,core_area_um2,21244.7
lnb_part,die_area_um2,21567.9
lnb_part,excepted_endpoints,0
lnb_part,exceptions,1
lnb_part,hold_slack_ns,0.00613
lnb_part,period_ns,0.943
lnb_part,power_mw,83.3753
lnb_part,setup_slack_ns,0.024989
lnb_part,synth_cells,50307
lnb_part,timed_endpoints,29169
lnb_part,wire_length_um,273272
lnb_top,bench_row_cycles,512
lnb_top,bench_short_row_cycles,86
lnb_top,bench_workload_end_ns,133710
lnb_top,bench_workload_start_ns,127372
lnb_top,cell_area_um2,4897.67
lnb_top,core_area_um2,174818
lnb_top,die_area_um2,175777
lnb_top,excepted_endpoints,322
lnb_top,exceptions,10
lnb_top,hold_slack_ns,0.009376
lnb_top,max_delays_ns,0.943
lnb_top,period_ns,0.943
lnb_top,power_mw,516.56
lnb_top,setup_slack_ns,0.005184
lnb_top,synth_cells,24770
lnb_top,timed_endpoints,25407
lnb_top,wire_length_um,518733
