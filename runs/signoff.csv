name,figure,value
cmpr,bench_cycles,32446
cmpr,bench_drain_cycles,175
cmpr,bench_lost_samples,0
cmpr,bench_samples_per_cycle,2
cmpr,cell_area_um2,539636
cmpr,core_area_um2,3.56816e+06
cmpr,die_area_um2,3.60613e+06
cmpr,excepted_endpoints,0
cmpr,exceptions,2
cmpr,hold_slack_ns,0.083784
cmpr,period_ns,12.5
cmpr,power_mw,108.928
cmpr,setup_slack_ns,1.83933
cmpr,synth_cells,29352
cmpr,timed_endpoints,57354
cmpr,wire_length_um,2.65371e+06
