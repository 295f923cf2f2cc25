name,figure,value
spc_slice-base,bench_bypass_records,0
spc_slice-base,bench_cycles,3313
spc_slice-base,bench_overflow_records,0
spc_slice-base,bench_quad_words_per_cycle,3.533
spc_slice-base,bench_quads_per_cycle,3.533
spc_slice-base,bench_quads_per_cycle_batch1,3.021
spc_slice-base,bench_quads_per_cycle_unaligned,0.834
spc_slice-base,bench_window_hold_cycles,0
spc_slice-base,cell_area_um2,6233.82
spc_slice-base,core_area_um2,14833.4
spc_slice-base,die_area_um2,15364.8
spc_slice-base,excepted_endpoints,431
spc_slice-base,exceptions,12
spc_slice-base,hold_slack_ns,0.001275
spc_slice-base,max_delays_ns,0.909
spc_slice-base,period_ns,0.909
spc_slice-base,power_mw,47.6843
spc_slice-base,setup_slack_ns,0.067747
spc_slice-base,synth_cells,27369
spc_slice-base,timed_endpoints,41854
spc_slice-base,wire_length_um,191545
spc_top-base,bench_bypass_records,0
spc_top-base,bench_cycles,3313
spc_top-base,bench_overflow_records,0
spc_top-base,bench_quad_words_per_cycle,3.533
spc_top-base,bench_quads_per_cycle,3.533
spc_top-base,bench_quads_per_cycle_batch1,3.021
spc_top-base,bench_quads_per_cycle_unaligned,0.834
spc_top-base,bench_window_hold_cycles,0
spc_top-base,cell_area_um2,11519.3
spc_top-base,core_area_um2,161981
spc_top-base,die_area_um2,163684
spc_top-base,excepted_endpoints,485
spc_top-base,exceptions,20
spc_top-base,hold_slack_ns,0.003193
spc_top-base,max_delays_ns,0.909
spc_top-base,period_ns,0.909
spc_top-base,power_mw,401.583
spc_top-base,setup_slack_ns,0.008088
spc_top-base,synth_cells,43111
spc_top-base,timed_endpoints,62951
spc_top-base,wire_length_um,769817
