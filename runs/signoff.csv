name,figure,value
cmpr,bench_cycles,32446
cmpr,bench_drain_cycles,175
cmpr,bench_lost_samples,0
cmpr,bench_samples_per_cycle,2
cmpr,cell_area_um2,535104
cmpr,core_area_um2,3.56734e+06
cmpr,die_area_um2,3.60531e+06
cmpr,excepted_endpoints,0
cmpr,exceptions,2
cmpr,hold_slack_ns,0.066892
cmpr,period_ns,12.5
cmpr,power_mw,79.8035
cmpr,setup_slack_ns,1.77002
cmpr,synth_cells,29615
cmpr,timed_endpoints,54502
cmpr,wire_length_um,2.65644e+06
cmpr_100,bench_cycles,32446
cmpr_100,bench_drain_cycles,175
cmpr_100,bench_lost_samples,0
cmpr_100,bench_samples_per_cycle,2
cmpr_100,cell_area_um2,547267
cmpr_100,core_area_um2,3.56734e+06
cmpr_100,die_area_um2,3.60531e+06
cmpr_100,excepted_endpoints,0
cmpr_100,exceptions,2
cmpr_100,hold_slack_ns,0.095482
cmpr_100,period_ns,10
cmpr_100,power_mw,88.8388
cmpr_100,setup_slack_ns,1.32754
cmpr_100,synth_cells,30908
cmpr_100,timed_endpoints,54514
cmpr_100,wire_length_um,2.82646e+06
cmpr_384,bench_cycles,17117
cmpr_384,bench_drain_cycles,205
cmpr_384,bench_lost_samples,0
cmpr_384,bench_samples_per_cycle,2
cmpr_384,cell_area_um2,535272
cmpr_384,core_area_um2,2.79007e+06
cmpr_384,die_area_um2,2.82364e+06
cmpr_384,excepted_endpoints,0
cmpr_384,exceptions,2
cmpr_384,hold_slack_ns,0.10441
cmpr_384,period_ns,12.5
cmpr_384,power_mw,77.0329
cmpr_384,setup_slack_ns,0.801839
cmpr_384,synth_cells,29674
cmpr_384,timed_endpoints,54462
cmpr_384,wire_length_um,2.63535e+06
cmpr_a1,bench_cycles,32446
cmpr_a1,bench_drain_cycles,175
cmpr_a1,bench_lost_samples,0
cmpr_a1,bench_samples_per_cycle,2
cmpr_a1,cell_area_um2,535104
cmpr_a1,core_area_um2,3.56734e+06
cmpr_a1,die_area_um2,3.60531e+06
cmpr_a1,excepted_endpoints,0
cmpr_a1,exceptions,2
cmpr_a1,hold_slack_ns,0.06696
cmpr_a1,period_ns,12.5
cmpr_a1,power_mw,79.8169
cmpr_a1,setup_slack_ns,1.77002
cmpr_a1,synth_cells,29622
cmpr_a1,timed_endpoints,54514
cmpr_a1,wire_length_um,2.6595e+06
cmpr_b0,bench_cycles,32446
cmpr_b0,bench_drain_cycles,175
cmpr_b0,bench_lost_samples,0
cmpr_b0,bench_samples_per_cycle,2
cmpr_b0,cell_area_um2,535375
cmpr_b0,changed_instances_pct,0.0990617
cmpr_b0,core_area_um2,3.56734e+06
cmpr_b0,die_area_um2,3.60531e+06
cmpr_b0,excepted_endpoints,0
cmpr_b0,exceptions,2
cmpr_b0,hold_slack_ns,0.06718
cmpr_b0,period_ns,12.5
cmpr_b0,power_mw,79.9907
cmpr_b0,setup_slack_ns,1.77002
cmpr_b0,synth_cells,29622
cmpr_b0,timed_endpoints,54514
cmpr_b0,wire_length_um,2.679e+06
cmpr_c0,bench_cycles,32446
cmpr_c0,bench_drain_cycles,175
cmpr_c0,bench_lost_samples,0
cmpr_c0,bench_samples_per_cycle,2
cmpr_c0,cell_area_um2,544686
cmpr_c0,core_area_um2,3.56734e+06
cmpr_c0,die_area_um2,3.60531e+06
cmpr_c0,excepted_endpoints,0
cmpr_c0,exceptions,2
cmpr_c0,hold_slack_ns,0.046315
cmpr_c0,period_ns,12.5
cmpr_c0,power_mw,81.1966
cmpr_c0,setup_slack_ns,0.877776
cmpr_c0,synth_cells,30763
cmpr_c0,timed_endpoints,55066
cmpr_c0,wire_length_um,3.06924e+06
