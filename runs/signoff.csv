name,figure,value
cmpr,bench_cycles,32446
cmpr,bench_drain_cycles,175
cmpr,bench_lost_samples,0
cmpr,bench_samples_per_cycle,2
cmpr,cell_area_um2,524513
cmpr,core_area_um2,3.541e+06
cmpr,die_area_um2,3.57883e+06
cmpr,excepted_endpoints,0
cmpr,exceptions,2
cmpr,hold_slack_ns,0.083583
cmpr,period_ns,12.5
cmpr,power_mw,78.9945
cmpr,setup_slack_ns,1.87205
cmpr,synth_cells,29771
cmpr,timed_endpoints,54362
cmpr,wire_length_um,2.63005e+06
cmpr_b0,bench_cycles,32446
cmpr_b0,bench_drain_cycles,175
cmpr_b0,bench_lost_samples,0
cmpr_b0,bench_samples_per_cycle,2
cmpr_b0,cell_area_um2,524788
cmpr_b0,changed_instances_pct,0.102389
cmpr_b0,core_area_um2,3.541e+06
cmpr_b0,die_area_um2,3.57883e+06
cmpr_b0,excepted_endpoints,0
cmpr_b0,exceptions,2
cmpr_b0,hold_slack_ns,0.083545
cmpr_b0,period_ns,12.5
cmpr_b0,power_mw,79.1597
cmpr_b0,setup_slack_ns,0.899369
cmpr_b0,synth_cells,29771
cmpr_b0,timed_endpoints,54362
cmpr_b0,wire_length_um,2.64925e+06
