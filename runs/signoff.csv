name,figure,value
wcb_slice,bench_cycles,32484
wcb_slice,bench_in_beats_per_cycle,1
wcb_slice,bench_out_beats_per_cycle,1
wcb_slice,bench_random_in_beats_per_cycle,1
wcb_slice,bench_random_out_beats_per_cycle,1
wcb_slice,bench_steady_end_ns,8428.9
wcb_slice,bench_steady_start_ns,1181.1
wcb_slice,cell_area_um2,3871.38
wcb_slice,core_area_um2,9611.14
wcb_slice,die_area_um2,9706.08
wcb_slice,excepted_endpoints,0
wcb_slice,exceptions,2
wcb_slice,hold_slack_ns,0.008019
wcb_slice,period_ns,1.06667
wcb_slice,power_mw,44.7671
wcb_slice,setup_slack_ns,0.013534
wcb_slice,synth_cells,25327
wcb_slice,timed_endpoints,18324
wcb_slice,wire_length_um,370949
