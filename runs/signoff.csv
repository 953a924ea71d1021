name,figure,value
cmpr,bench_cycles,32446
cmpr,bench_drain_cycles,175
cmpr,bench_lost_samples,0
cmpr,bench_samples_per_cycle,2
cmpr,cell_area_um2,530090
cmpr,core_area_um2,3.56734e+06
cmpr,die_area_um2,3.60531e+06
cmpr,excepted_endpoints,0
cmpr,exceptions,2
cmpr,hold_slack_ns,0.088926
cmpr,period_ns,12.5
cmpr,power_mw,79.646
cmpr,setup_slack_ns,1.76107
cmpr,synth_cells,29771
cmpr,timed_endpoints,54510
cmpr,wire_length_um,2.61941e+06
cmpr_100,bench_cycles,32446
cmpr_100,bench_drain_cycles,175
cmpr_100,bench_lost_samples,0
cmpr_100,bench_samples_per_cycle,2
cmpr_100,cell_area_um2,549138
cmpr_100,core_area_um2,3.56734e+06
cmpr_100,die_area_um2,3.60531e+06
cmpr_100,excepted_endpoints,0
cmpr_100,exceptions,2
cmpr_100,hold_slack_ns,0.092896
cmpr_100,period_ns,10
cmpr_100,power_mw,89.7348
cmpr_100,setup_slack_ns,1.09651
cmpr_100,synth_cells,31073
cmpr_100,timed_endpoints,54522
cmpr_100,wire_length_um,2.87609e+06
cmpr_384,bench_cycles,17117
cmpr_384,bench_drain_cycles,205
cmpr_384,bench_lost_samples,0
cmpr_384,bench_samples_per_cycle,2
cmpr_384,cell_area_um2,532344
cmpr_384,core_area_um2,2.79007e+06
cmpr_384,die_area_um2,2.82364e+06
cmpr_384,excepted_endpoints,0
cmpr_384,exceptions,2
cmpr_384,hold_slack_ns,0.089694
cmpr_384,period_ns,12.5
cmpr_384,power_mw,77.8758
cmpr_384,setup_slack_ns,1.32681
cmpr_384,synth_cells,29780
cmpr_384,timed_endpoints,54470
cmpr_384,wire_length_um,2.59536e+06
cmpr_a1,bench_cycles,32446
cmpr_a1,bench_drain_cycles,175
cmpr_a1,bench_lost_samples,0
cmpr_a1,bench_samples_per_cycle,2
cmpr_a1,cell_area_um2,530090
cmpr_a1,core_area_um2,3.56734e+06
cmpr_a1,die_area_um2,3.60531e+06
cmpr_a1,excepted_endpoints,0
cmpr_a1,exceptions,2
cmpr_a1,hold_slack_ns,0.089007
cmpr_a1,period_ns,12.5
cmpr_a1,power_mw,79.6654
cmpr_a1,setup_slack_ns,1.62766
cmpr_a1,synth_cells,29825
cmpr_a1,timed_endpoints,54522
cmpr_a1,wire_length_um,2.62293e+06
cmpr_b0,bench_cycles,32446
cmpr_b0,bench_drain_cycles,175
cmpr_b0,bench_lost_samples,0
cmpr_b0,bench_samples_per_cycle,2
cmpr_b0,cell_area_um2,530376
cmpr_b0,changed_instances_pct,0.104378
cmpr_b0,core_area_um2,3.56734e+06
cmpr_b0,die_area_um2,3.60531e+06
cmpr_b0,excepted_endpoints,0
cmpr_b0,exceptions,2
cmpr_b0,hold_slack_ns,0.089048
cmpr_b0,period_ns,12.5
cmpr_b0,power_mw,79.8371
cmpr_b0,setup_slack_ns,0.877656
cmpr_b0,synth_cells,29825
cmpr_b0,timed_endpoints,54522
cmpr_b0,wire_length_um,2.64181e+06
cmpr_c0,bench_cycles,32446
cmpr_c0,bench_drain_cycles,175
cmpr_c0,bench_lost_samples,0
cmpr_c0,bench_samples_per_cycle,2
cmpr_c0,cell_area_um2,543741
cmpr_c0,core_area_um2,3.56734e+06
cmpr_c0,die_area_um2,3.60531e+06
cmpr_c0,excepted_endpoints,0
cmpr_c0,exceptions,2
cmpr_c0,hold_slack_ns,0.095042
cmpr_c0,period_ns,12.5
cmpr_c0,power_mw,81.456
cmpr_c0,setup_slack_ns,0.586183
cmpr_c0,synth_cells,30754
cmpr_c0,timed_endpoints,55074
cmpr_c0,wire_length_um,3.13102e+06
