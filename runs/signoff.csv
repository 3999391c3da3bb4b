name,figure,value
lnb_part,bench_odd_row_cycles,87
lnb_part,bench_row_cycles,512
lnb_part,bench_short_row_cycles,86
lnb_part,bench_workload_end_ns,133709
lnb_part,bench_workload_start_ns,127372
lnb_part,cell_area_um2,6705.05
lnb_part,core_area_um2,21244.7
lnb_part,die_area_um2,21567.9
lnb_part,excepted_endpoints,0
lnb_part,exceptions,1
lnb_part,hold_slack_ns,0.012091
lnb_part,period_ns,0.943
lnb_part,power_mw,82.8188
lnb_part,setup_slack_ns,0.020485
lnb_part,synth_cells,49357
lnb_part,timed_endpoints,29169
lnb_part,wire_length_um,266947
lnb_top,bench_odd_row_cycles,87
lnb_top,bench_row_cycles,512
lnb_top,bench_short_row_cycles,86
lnb_top,bench_workload_end_ns,133709
lnb_top,bench_workload_start_ns,127372
lnb_top,cell_area_um2,4886.22
lnb_top,core_area_um2,174818
lnb_top,die_area_um2,175777
lnb_top,excepted_endpoints,322
lnb_top,exceptions,10
lnb_top,hold_slack_ns,0.009358
lnb_top,max_delays_ns,0.943
lnb_top,period_ns,0.943
lnb_top,power_mw,512.959
lnb_top,setup_slack_ns,0.004059
lnb_top,synth_cells,24814
lnb_top,timed_endpoints,25411
lnb_top,wire_length_um,508204
