name,figure,value
fbc_comb,bench_cycles,40270
fbc_comb,bench_donor_latency,6
fbc_comb,bench_loop_max,21
fbc_comb,bench_msps,62.5
fbc_comb,cell_area_um2,4129.36
fbc_comb,core_area_um2,6888.53
fbc_comb,die_area_um2,7266.21
fbc_comb,excepted_endpoints,0
fbc_comb,exceptions,2
fbc_comb,hold_slack_ns,0.012309
fbc_comb,period_ns,1
fbc_comb,power_mw,13.5906
fbc_comb,setup_slack_ns,0.023826
fbc_comb,synth_cells,32191
fbc_comb,timed_endpoints,9776
fbc_comb,wire_length_um,120661
fbc_comb_eco1,bench_cycles,40270
fbc_comb_eco1,bench_donor_latency,6
fbc_comb_eco1,bench_loop_max,21
fbc_comb_eco1,bench_msps,62.5
fbc_comb_eco1,cell_area_um2,4130.54
fbc_comb_eco1,core_area_um2,6888.53
fbc_comb_eco1,die_area_um2,7266.21
fbc_comb_eco1,excepted_endpoints,0
fbc_comb_eco1,exceptions,1
fbc_comb_eco1,hold_slack_ns,0.012304
fbc_comb_eco1,period_ns,1
fbc_comb_eco1,power_mw,13.5856
fbc_comb_eco1,setup_slack_ns,0.023828
fbc_comb_eco1,synth_cells,32202
fbc_comb_eco1,timed_endpoints,12108
fbc_comb_eco1,wire_length_um,120632
fbc_tap,bench_cycles,40270
fbc_tap,bench_donor_latency,6
fbc_tap,bench_loop_max,21
fbc_tap,bench_msps,62.5
fbc_tap,cell_area_um2,6710.17
fbc_tap,core_area_um2,12581.4
fbc_tap,die_area_um2,13070.7
fbc_tap,excepted_endpoints,0
fbc_tap,exceptions,1
fbc_tap,hold_slack_ns,0.0132
fbc_tap,period_ns,1
fbc_tap,power_mw,38.3575
fbc_tap,setup_slack_ns,0.004423
fbc_tap,synth_cells,45914
fbc_tap,timed_endpoints,16446
fbc_tap,wire_length_um,212907
fbc_top,bench_cycles,40270
fbc_top,bench_donor_latency,6
fbc_top,bench_loop_max,21
fbc_top,bench_msps,62.5
fbc_top,cell_area_um2,1050.52
fbc_top,core_area_um2,72836.5
fbc_top,die_area_um2,74403.1
fbc_top,excepted_endpoints,581
fbc_top,exceptions,13
fbc_top,hold_slack_ns,0.010388
fbc_top,max_delays_ns,7.45
fbc_top,period_ns,1
fbc_top,power_mw,175.347
fbc_top,setup_slack_ns,0.082865
fbc_top,synth_cells,4713
fbc_top,timed_endpoints,6826
fbc_top,wire_length_um,184973
fbc_top_eco1,bench_cycles,40270
fbc_top_eco1,bench_donor_latency,6
fbc_top_eco1,bench_loop_max,21
fbc_top_eco1,bench_msps,62.5
fbc_top_eco1,cell_area_um2,1050.87
fbc_top_eco1,core_area_um2,72836.5
fbc_top_eco1,die_area_um2,74403.1
fbc_top_eco1,excepted_endpoints,581
fbc_top_eco1,exceptions,13
fbc_top_eco1,hold_slack_ns,0.009626
fbc_top_eco1,max_delays_ns,7.45
fbc_top_eco1,period_ns,1
fbc_top_eco1,power_mw,175.342
fbc_top_eco1,setup_slack_ns,0.082865
fbc_top_eco1,synth_cells,4713
fbc_top_eco1,timed_endpoints,6826
fbc_top_eco1,wire_length_um,184980
fbc_top_r12,bench_cycles,40270
fbc_top_r12,bench_donor_latency,6
fbc_top_r12,bench_loop_max,21
fbc_top_r12,bench_msps,62.5
fbc_top_r12,cell_area_um2,1050.87
fbc_top_r12,core_area_um2,72836.5
fbc_top_r12,die_area_um2,74403.1
fbc_top_r12,excepted_endpoints,581
fbc_top_r12,exceptions,13
fbc_top_r12,hold_slack_ns,0.008544
fbc_top_r12,max_delays_ns,7.45
fbc_top_r12,period_ns,1
fbc_top_r12,power_mw,175.342
fbc_top_r12,setup_slack_ns,0.082865
fbc_top_r12,synth_cells,4713
fbc_top_r12,timed_endpoints,6826
fbc_top_r12,wire_length_um,184980
fbc_top_r14,bench_cycles,40270
fbc_top_r14,bench_donor_latency,6
fbc_top_r14,bench_loop_max,21
fbc_top_r14,bench_msps,62.5
fbc_top_r14,cell_area_um2,1114.8
fbc_top_r14,core_area_um2,72836.5
fbc_top_r14,die_area_um2,74403.1
fbc_top_r14,excepted_endpoints,581
fbc_top_r14,exceptions,13
fbc_top_r14,hold_slack_ns,0.010671
fbc_top_r14,max_delays_ns,7.45
fbc_top_r14,period_ns,1
fbc_top_r14,power_mw,174.941
fbc_top_r14,setup_slack_ns,0.019548
fbc_top_r14,synth_cells,4713
fbc_top_r14,timed_endpoints,6826
fbc_top_r14,wire_length_um,196067
fbc_top_r15,bench_cycles,40270
fbc_top_r15,bench_donor_latency,6
fbc_top_r15,bench_loop_max,21
fbc_top_r15,bench_msps,62.5
fbc_top_r15,cell_area_um2,1134.66
fbc_top_r15,core_area_um2,72836.5
fbc_top_r15,die_area_um2,74403.1
fbc_top_r15,excepted_endpoints,1369
fbc_top_r15,exceptions,14
fbc_top_r15,hold_slack_ns,0.010177
fbc_top_r15,max_delays_ns,17.45
fbc_top_r15,period_ns,1
fbc_top_r15,power_mw,174.936
fbc_top_r15,setup_slack_ns,0.023494
fbc_top_r15,synth_cells,4935
fbc_top_r15,timed_endpoints,7796
fbc_top_r15,wire_length_um,195842
