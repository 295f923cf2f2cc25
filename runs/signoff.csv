name,figure,value
spc_slice-base,bench_bypass_records,0
spc_slice-base,bench_bypass_records_shifted,0
spc_slice-base,bench_bypass_records_unaligned,0
spc_slice-base,bench_cycles,3251
spc_slice-base,bench_overflow_records,0
spc_slice-base,bench_overflow_records_shifted,0
spc_slice-base,bench_overflow_records_unaligned,0
spc_slice-base,bench_quad_words_per_cycle,3.648
spc_slice-base,bench_quad_words_per_cycle_shifted,3.421
spc_slice-base,bench_quad_words_per_cycle_unaligned,3.51
spc_slice-base,bench_quads_per_cycle,3.648
spc_slice-base,bench_quads_per_cycle_batch1,3.02
spc_slice-base,bench_quads_per_cycle_shifted,3.421
spc_slice-base,bench_quads_per_cycle_unaligned,3.51
spc_slice-base,bench_window_hold_cycles,0
spc_slice-base,bench_window_hold_cycles_shifted,0
spc_slice-base,bench_window_hold_cycles_unaligned,4
spc_slice-base,cell_area_um2,6914.08
spc_slice-base,core_area_um2,16370
spc_slice-base,die_area_um2,16928
spc_slice-base,excepted_endpoints,431
spc_slice-base,exceptions,12
spc_slice-base,hold_slack_ns,0.002865
spc_slice-base,max_delays_ns,0.909
spc_slice-base,period_ns,0.909
spc_slice-base,power_mw,48.4397
spc_slice-base,setup_slack_ns,0.064183
spc_slice-base,synth_cells,31652
spc_slice-base,timed_endpoints,46294
spc_slice-base,wire_length_um,250243
spc_slice-base11,bench_bypass_records,0
spc_slice-base11,bench_bypass_records_shifted,0
spc_slice-base11,bench_bypass_records_unaligned,0
spc_slice-base11,bench_cycles,3251
spc_slice-base11,bench_overflow_records,0
spc_slice-base11,bench_overflow_records_shifted,0
spc_slice-base11,bench_overflow_records_unaligned,0
spc_slice-base11,bench_quad_words_per_cycle,3.648
spc_slice-base11,bench_quad_words_per_cycle_shifted,3.421
spc_slice-base11,bench_quad_words_per_cycle_unaligned,3.51
spc_slice-base11,bench_quads_per_cycle,3.648
spc_slice-base11,bench_quads_per_cycle_batch1,3.02
spc_slice-base11,bench_quads_per_cycle_shifted,3.421
spc_slice-base11,bench_quads_per_cycle_unaligned,3.51
spc_slice-base11,bench_window_hold_cycles,0
spc_slice-base11,bench_window_hold_cycles_shifted,0
spc_slice-base11,bench_window_hold_cycles_unaligned,4
spc_slice-base11,cell_area_um2,6949
spc_slice-base11,core_area_um2,16370
spc_slice-base11,die_area_um2,16928
spc_slice-base11,excepted_endpoints,431
spc_slice-base11,exceptions,12
spc_slice-base11,hold_slack_ns,0.003566
spc_slice-base11,max_delays_ns,0.909
spc_slice-base11,period_ns,0.909
spc_slice-base11,power_mw,48.4412
spc_slice-base11,setup_slack_ns,0.063766
spc_slice-base11,synth_cells,32014
spc_slice-base11,timed_endpoints,46234
spc_slice-base11,wire_length_um,254223
spc_slice-base12,bench_bypass_records,0
spc_slice-base12,bench_bypass_records_shifted,0
spc_slice-base12,bench_bypass_records_unaligned,0
spc_slice-base12,bench_cycles,3251
spc_slice-base12,bench_overflow_records,0
spc_slice-base12,bench_overflow_records_shifted,0
spc_slice-base12,bench_overflow_records_unaligned,0
spc_slice-base12,bench_quad_words_per_cycle,3.648
spc_slice-base12,bench_quad_words_per_cycle_shifted,3.421
spc_slice-base12,bench_quad_words_per_cycle_unaligned,3.51
spc_slice-base12,bench_quads_per_cycle,3.648
spc_slice-base12,bench_quads_per_cycle_batch1,3.02
spc_slice-base12,bench_quads_per_cycle_shifted,3.421
spc_slice-base12,bench_quads_per_cycle_unaligned,3.51
spc_slice-base12,bench_window_hold_cycles,0
spc_slice-base12,bench_window_hold_cycles_shifted,0
spc_slice-base12,bench_window_hold_cycles_unaligned,4
spc_slice-base12,cell_area_um2,7042.78
spc_slice-base12,core_area_um2,16370
spc_slice-base12,die_area_um2,16928
spc_slice-base12,excepted_endpoints,431
spc_slice-base12,exceptions,12
spc_slice-base12,hold_slack_ns,0.003718
spc_slice-base12,max_delays_ns,0.909
spc_slice-base12,period_ns,0.909
spc_slice-base12,power_mw,48.6251
spc_slice-base12,setup_slack_ns,0.039188
spc_slice-base12,synth_cells,32103
spc_slice-base12,timed_endpoints,46814
spc_slice-base12,wire_length_um,264411
spc_slice-base13,bench_bypass_records,0
spc_slice-base13,bench_bypass_records_shifted,0
spc_slice-base13,bench_bypass_records_unaligned,0
spc_slice-base13,bench_cycles,3251
spc_slice-base13,bench_overflow_records,0
spc_slice-base13,bench_overflow_records_shifted,0
spc_slice-base13,bench_overflow_records_unaligned,0
spc_slice-base13,bench_quad_words_per_cycle,3.648
spc_slice-base13,bench_quad_words_per_cycle_shifted,3.421
spc_slice-base13,bench_quad_words_per_cycle_unaligned,3.51
spc_slice-base13,bench_quads_per_cycle,3.648
spc_slice-base13,bench_quads_per_cycle_batch1,3.02
spc_slice-base13,bench_quads_per_cycle_shifted,3.421
spc_slice-base13,bench_quads_per_cycle_unaligned,3.51
spc_slice-base13,bench_window_hold_cycles,0
spc_slice-base13,bench_window_hold_cycles_shifted,0
spc_slice-base13,bench_window_hold_cycles_unaligned,4
spc_slice-base13,cell_area_um2,7044.87
spc_slice-base13,core_area_um2,16370
spc_slice-base13,die_area_um2,16928
spc_slice-base13,excepted_endpoints,431
spc_slice-base13,exceptions,12
spc_slice-base13,hold_slack_ns,0.003116
spc_slice-base13,max_delays_ns,0.909
spc_slice-base13,period_ns,0.909
spc_slice-base13,power_mw,48.6403
spc_slice-base13,setup_slack_ns,0.050258
spc_slice-base13,synth_cells,31972
spc_slice-base13,timed_endpoints,46814
spc_slice-base13,wire_length_um,265464
spc_slice-base14,bench_bypass_records,0
spc_slice-base14,bench_bypass_records_shifted,0
spc_slice-base14,bench_bypass_records_unaligned,0
spc_slice-base14,bench_cycles,3251
spc_slice-base14,bench_overflow_records,0
spc_slice-base14,bench_overflow_records_shifted,0
spc_slice-base14,bench_overflow_records_unaligned,0
spc_slice-base14,bench_quad_words_per_cycle,3.648
spc_slice-base14,bench_quad_words_per_cycle_shifted,3.421
spc_slice-base14,bench_quad_words_per_cycle_unaligned,3.51
spc_slice-base14,bench_quads_per_cycle,3.648
spc_slice-base14,bench_quads_per_cycle_batch1,3.02
spc_slice-base14,bench_quads_per_cycle_shifted,3.421
spc_slice-base14,bench_quads_per_cycle_unaligned,3.51
spc_slice-base14,bench_window_hold_cycles,0
spc_slice-base14,bench_window_hold_cycles_shifted,0
spc_slice-base14,bench_window_hold_cycles_unaligned,4
spc_slice-base14,cell_area_um2,7045
spc_slice-base14,core_area_um2,16370
spc_slice-base14,die_area_um2,16928
spc_slice-base14,excepted_endpoints,431
spc_slice-base14,exceptions,12
spc_slice-base14,hold_slack_ns,0.003698
spc_slice-base14,max_delays_ns,0.909
spc_slice-base14,period_ns,0.909
spc_slice-base14,power_mw,48.6409
spc_slice-base14,setup_slack_ns,0.053622
spc_slice-base14,synth_cells,32113
spc_slice-base14,timed_endpoints,46814
spc_slice-base14,wire_length_um,265509
spc_slice-final,bench_bypass_records,0
spc_slice-final,bench_bypass_records_shifted,0
spc_slice-final,bench_bypass_records_unaligned,0
spc_slice-final,bench_cycles,3251
spc_slice-final,bench_overflow_records,0
spc_slice-final,bench_overflow_records_shifted,0
spc_slice-final,bench_overflow_records_unaligned,0
spc_slice-final,bench_quad_words_per_cycle,3.648
spc_slice-final,bench_quad_words_per_cycle_shifted,3.421
spc_slice-final,bench_quad_words_per_cycle_unaligned,3.51
spc_slice-final,bench_quads_per_cycle,3.648
spc_slice-final,bench_quads_per_cycle_batch1,3.02
spc_slice-final,bench_quads_per_cycle_coarse,1.381
spc_slice-final,bench_quads_per_cycle_shifted,3.421
spc_slice-final,bench_quads_per_cycle_unaligned,3.51
spc_slice-final,bench_window_hold_cycles,0
spc_slice-final,bench_window_hold_cycles_shifted,0
spc_slice-final,bench_window_hold_cycles_unaligned,4
spc_slice-final,cell_area_um2,6943.67
spc_slice-final,core_area_um2,16370
spc_slice-final,die_area_um2,16928
spc_slice-final,excepted_endpoints,435
spc_slice-final,exceptions,12
spc_slice-final,hold_slack_ns,0.003919
spc_slice-final,max_delays_ns,0.909
spc_slice-final,period_ns,0.909
spc_slice-final,power_mw,48.2921
spc_slice-final,setup_slack_ns,0.050308
spc_slice-final,synth_cells,31606
spc_slice-final,timed_endpoints,46448
spc_slice-final,wire_length_um,253883
spc_slice-final11,bench_bypass_records,0
spc_slice-final11,bench_bypass_records_shifted,0
spc_slice-final11,bench_bypass_records_unaligned,0
spc_slice-final11,bench_cycles,3251
spc_slice-final11,bench_overflow_records,0
spc_slice-final11,bench_overflow_records_shifted,0
spc_slice-final11,bench_overflow_records_unaligned,0
spc_slice-final11,bench_quad_words_per_cycle,3.648
spc_slice-final11,bench_quad_words_per_cycle_shifted,3.421
spc_slice-final11,bench_quad_words_per_cycle_unaligned,3.51
spc_slice-final11,bench_quads_per_cycle,3.648
spc_slice-final11,bench_quads_per_cycle_batch1,3.02
spc_slice-final11,bench_quads_per_cycle_coarse,1.381
spc_slice-final11,bench_quads_per_cycle_shifted,3.421
spc_slice-final11,bench_quads_per_cycle_unaligned,3.51
spc_slice-final11,bench_window_hold_cycles,0
spc_slice-final11,bench_window_hold_cycles_shifted,0
spc_slice-final11,bench_window_hold_cycles_unaligned,4
spc_slice-final11,cell_area_um2,6975.16
spc_slice-final11,core_area_um2,16370
spc_slice-final11,die_area_um2,16928
spc_slice-final11,excepted_endpoints,435
spc_slice-final11,exceptions,12
spc_slice-final11,hold_slack_ns,0.003964
spc_slice-final11,max_delays_ns,0.909
spc_slice-final11,period_ns,0.909
spc_slice-final11,power_mw,48.2915
spc_slice-final11,setup_slack_ns,0.05034
spc_slice-final11,synth_cells,32126
spc_slice-final11,timed_endpoints,46388
spc_slice-final11,wire_length_um,258020
spc_slice-final12,bench_bypass_records,0
spc_slice-final12,bench_bypass_records_shifted,0
spc_slice-final12,bench_bypass_records_unaligned,0
spc_slice-final12,bench_cycles,3251
spc_slice-final12,bench_overflow_records,0
spc_slice-final12,bench_overflow_records_shifted,0
spc_slice-final12,bench_overflow_records_unaligned,0
spc_slice-final12,bench_quad_words_per_cycle,3.648
spc_slice-final12,bench_quad_words_per_cycle_shifted,3.421
spc_slice-final12,bench_quad_words_per_cycle_unaligned,3.51
spc_slice-final12,bench_quads_per_cycle,3.648
spc_slice-final12,bench_quads_per_cycle_batch1,3.02
spc_slice-final12,bench_quads_per_cycle_coarse,1.382
spc_slice-final12,bench_quads_per_cycle_shifted,3.421
spc_slice-final12,bench_quads_per_cycle_unaligned,3.51
spc_slice-final12,bench_window_hold_cycles,0
spc_slice-final12,bench_window_hold_cycles_shifted,0
spc_slice-final12,bench_window_hold_cycles_unaligned,4
spc_slice-final12,cell_area_um2,7077.69
spc_slice-final12,core_area_um2,16370
spc_slice-final12,die_area_um2,16928
spc_slice-final12,excepted_endpoints,435
spc_slice-final12,exceptions,12
spc_slice-final12,hold_slack_ns,0.00392
spc_slice-final12,max_delays_ns,0.909
spc_slice-final12,period_ns,0.909
spc_slice-final12,power_mw,48.4858
spc_slice-final12,setup_slack_ns,0.039819
spc_slice-final12,synth_cells,32201
spc_slice-final12,timed_endpoints,46968
spc_slice-final12,wire_length_um,273407
spc_slice-final13,bench_bypass_records,0
spc_slice-final13,bench_bypass_records_shifted,0
spc_slice-final13,bench_bypass_records_unaligned,0
spc_slice-final13,bench_cycles,3251
spc_slice-final13,bench_overflow_records,0
spc_slice-final13,bench_overflow_records_shifted,0
spc_slice-final13,bench_overflow_records_unaligned,0
spc_slice-final13,bench_quad_words_per_cycle,3.648
spc_slice-final13,bench_quad_words_per_cycle_shifted,3.421
spc_slice-final13,bench_quad_words_per_cycle_unaligned,3.51
spc_slice-final13,bench_quads_per_cycle,3.648
spc_slice-final13,bench_quads_per_cycle_batch1,3.02
spc_slice-final13,bench_quads_per_cycle_coarse,1.382
spc_slice-final13,bench_quads_per_cycle_shifted,3.421
spc_slice-final13,bench_quads_per_cycle_unaligned,3.51
spc_slice-final13,bench_window_hold_cycles,0
spc_slice-final13,bench_window_hold_cycles_shifted,0
spc_slice-final13,bench_window_hold_cycles_unaligned,4
spc_slice-final13,cell_area_um2,7079.16
spc_slice-final13,core_area_um2,16370
spc_slice-final13,die_area_um2,16928
spc_slice-final13,excepted_endpoints,435
spc_slice-final13,exceptions,12
spc_slice-final13,hold_slack_ns,0.003908
spc_slice-final13,max_delays_ns,0.909
spc_slice-final13,period_ns,0.909
spc_slice-final13,power_mw,48.4973
spc_slice-final13,setup_slack_ns,0.040181
spc_slice-final13,synth_cells,32047
spc_slice-final13,timed_endpoints,46968
spc_slice-final13,wire_length_um,274446
spc_slice-final14,bench_bypass_records,0
spc_slice-final14,bench_bypass_records_shifted,0
spc_slice-final14,bench_bypass_records_unaligned,0
spc_slice-final14,bench_cycles,3251
spc_slice-final14,bench_overflow_records,0
spc_slice-final14,bench_overflow_records_shifted,0
spc_slice-final14,bench_overflow_records_unaligned,0
spc_slice-final14,bench_quad_words_per_cycle,3.648
spc_slice-final14,bench_quad_words_per_cycle_shifted,3.421
spc_slice-final14,bench_quad_words_per_cycle_unaligned,3.51
spc_slice-final14,bench_quads_per_cycle,3.648
spc_slice-final14,bench_quads_per_cycle_batch1,3.02
spc_slice-final14,bench_quads_per_cycle_coarse,1.382
spc_slice-final14,bench_quads_per_cycle_shifted,3.421
spc_slice-final14,bench_quads_per_cycle_unaligned,3.51
spc_slice-final14,bench_window_hold_cycles,0
spc_slice-final14,bench_window_hold_cycles_shifted,0
spc_slice-final14,bench_window_hold_cycles_unaligned,4
spc_slice-final14,cell_area_um2,7081.46
spc_slice-final14,core_area_um2,16370
spc_slice-final14,die_area_um2,16928
spc_slice-final14,excepted_endpoints,435
spc_slice-final14,exceptions,12
spc_slice-final14,hold_slack_ns,0.00369
spc_slice-final14,max_delays_ns,0.909
spc_slice-final14,period_ns,0.909
spc_slice-final14,power_mw,48.5008
spc_slice-final14,setup_slack_ns,0.051059
spc_slice-final14,synth_cells,32247
spc_slice-final14,timed_endpoints,46968
spc_slice-final14,wire_length_um,274568
spc_top-base,bench_bypass_records,0
spc_top-base,bench_bypass_records_shifted,0
spc_top-base,bench_bypass_records_unaligned,0
spc_top-base,bench_cycles,3251
spc_top-base,bench_overflow_records,0
spc_top-base,bench_overflow_records_shifted,0
spc_top-base,bench_overflow_records_unaligned,0
spc_top-base,bench_quad_words_per_cycle,3.648
spc_top-base,bench_quad_words_per_cycle_shifted,3.421
spc_top-base,bench_quad_words_per_cycle_unaligned,3.51
spc_top-base,bench_quads_per_cycle,3.648
spc_top-base,bench_quads_per_cycle_batch1,3.02
spc_top-base,bench_quads_per_cycle_shifted,3.421
spc_top-base,bench_quads_per_cycle_unaligned,3.51
spc_top-base,bench_window_hold_cycles,0
spc_top-base,bench_window_hold_cycles_shifted,0
spc_top-base,bench_window_hold_cycles_unaligned,4
spc_top-base,cell_area_um2,9844.63
spc_top-base,core_area_um2,176419
spc_top-base,die_area_um2,178199
spc_top-base,excepted_endpoints,485
spc_top-base,exceptions,20
spc_top-base,hold_slack_ns,0.004033
spc_top-base,max_delays_ns,0.909
spc_top-base,period_ns,0.909
spc_top-base,power_mw,406.845
spc_top-base,setup_slack_ns,0.04092
spc_top-base,synth_cells,44235
spc_top-base,timed_endpoints,63463
spc_top-base,wire_length_um,809729
spc_top-base11,bench_bypass_records,0
spc_top-base11,bench_bypass_records_shifted,0
spc_top-base11,bench_bypass_records_unaligned,0
spc_top-base11,bench_cycles,3251
spc_top-base11,bench_overflow_records,0
spc_top-base11,bench_overflow_records_shifted,0
spc_top-base11,bench_overflow_records_unaligned,0
spc_top-base11,bench_quad_words_per_cycle,3.648
spc_top-base11,bench_quad_words_per_cycle_shifted,3.421
spc_top-base11,bench_quad_words_per_cycle_unaligned,3.51
spc_top-base11,bench_quads_per_cycle,3.648
spc_top-base11,bench_quads_per_cycle_batch1,3.02
spc_top-base11,bench_quads_per_cycle_shifted,3.421
spc_top-base11,bench_quads_per_cycle_unaligned,3.51
spc_top-base11,bench_window_hold_cycles,0
spc_top-base11,bench_window_hold_cycles_shifted,0
spc_top-base11,bench_window_hold_cycles_unaligned,4
spc_top-base11,cell_area_um2,9846.75
spc_top-base11,core_area_um2,176419
spc_top-base11,die_area_um2,178199
spc_top-base11,excepted_endpoints,485
spc_top-base11,exceptions,20
spc_top-base11,hold_slack_ns,0.003953
spc_top-base11,max_delays_ns,0.909
spc_top-base11,period_ns,0.909
spc_top-base11,power_mw,406.86
spc_top-base11,setup_slack_ns,0.039483
spc_top-base11,synth_cells,44235
spc_top-base11,timed_endpoints,63463
spc_top-base11,wire_length_um,809846
spc_top-base12,bench_bypass_records,0
spc_top-base12,bench_bypass_records_shifted,0
spc_top-base12,bench_bypass_records_unaligned,0
spc_top-base12,bench_cycles,3251
spc_top-base12,bench_overflow_records,0
spc_top-base12,bench_overflow_records_shifted,0
spc_top-base12,bench_overflow_records_unaligned,0
spc_top-base12,bench_quad_words_per_cycle,3.648
spc_top-base12,bench_quad_words_per_cycle_shifted,3.421
spc_top-base12,bench_quad_words_per_cycle_unaligned,3.51
spc_top-base12,bench_quads_per_cycle,3.648
spc_top-base12,bench_quads_per_cycle_batch1,3.02
spc_top-base12,bench_quads_per_cycle_shifted,3.421
spc_top-base12,bench_quads_per_cycle_unaligned,3.51
spc_top-base12,bench_window_hold_cycles,0
spc_top-base12,bench_window_hold_cycles_shifted,0
spc_top-base12,bench_window_hold_cycles_unaligned,4
spc_top-base12,cell_area_um2,9857.38
spc_top-base12,core_area_um2,176419
spc_top-base12,die_area_um2,178199
spc_top-base12,excepted_endpoints,485
spc_top-base12,exceptions,20
spc_top-base12,hold_slack_ns,0.003936
spc_top-base12,max_delays_ns,0.909
spc_top-base12,period_ns,0.909
spc_top-base12,power_mw,408.38
spc_top-base12,setup_slack_ns,0.022054
spc_top-base12,synth_cells,44006
spc_top-base12,timed_endpoints,63463
spc_top-base12,wire_length_um,814575
spc_top-base13,bench_bypass_records,0
spc_top-base13,bench_bypass_records_shifted,0
spc_top-base13,bench_bypass_records_unaligned,0
spc_top-base13,bench_cycles,3251
spc_top-base13,bench_overflow_records,0
spc_top-base13,bench_overflow_records_shifted,0
spc_top-base13,bench_overflow_records_unaligned,0
spc_top-base13,bench_quad_words_per_cycle,3.648
spc_top-base13,bench_quad_words_per_cycle_shifted,3.421
spc_top-base13,bench_quad_words_per_cycle_unaligned,3.51
spc_top-base13,bench_quads_per_cycle,3.648
spc_top-base13,bench_quads_per_cycle_batch1,3.02
spc_top-base13,bench_quads_per_cycle_shifted,3.421
spc_top-base13,bench_quads_per_cycle_unaligned,3.51
spc_top-base13,bench_window_hold_cycles,0
spc_top-base13,bench_window_hold_cycles_shifted,0
spc_top-base13,bench_window_hold_cycles_unaligned,4
spc_top-base13,cell_area_um2,9841.72
spc_top-base13,core_area_um2,176419
spc_top-base13,die_area_um2,178199
spc_top-base13,excepted_endpoints,485
spc_top-base13,exceptions,20
spc_top-base13,hold_slack_ns,0.003012
spc_top-base13,max_delays_ns,0.909
spc_top-base13,period_ns,0.909
spc_top-base13,power_mw,408.499
spc_top-base13,setup_slack_ns,0.022582
spc_top-base13,synth_cells,44036
spc_top-base13,timed_endpoints,63463
spc_top-base13,wire_length_um,815695
spc_top-base14,bench_bypass_records,0
spc_top-base14,bench_bypass_records_shifted,0
spc_top-base14,bench_bypass_records_unaligned,0
spc_top-base14,bench_cycles,3251
spc_top-base14,bench_overflow_records,0
spc_top-base14,bench_overflow_records_shifted,0
spc_top-base14,bench_overflow_records_unaligned,0
spc_top-base14,bench_quad_words_per_cycle,3.648
spc_top-base14,bench_quad_words_per_cycle_shifted,3.421
spc_top-base14,bench_quad_words_per_cycle_unaligned,3.51
spc_top-base14,bench_quads_per_cycle,3.648
spc_top-base14,bench_quads_per_cycle_batch1,3.02
spc_top-base14,bench_quads_per_cycle_shifted,3.421
spc_top-base14,bench_quads_per_cycle_unaligned,3.51
spc_top-base14,bench_window_hold_cycles,0
spc_top-base14,bench_window_hold_cycles_shifted,0
spc_top-base14,bench_window_hold_cycles_unaligned,4
spc_top-base14,cell_area_um2,9842.16
spc_top-base14,core_area_um2,176419
spc_top-base14,die_area_um2,178199
spc_top-base14,excepted_endpoints,485
spc_top-base14,exceptions,20
spc_top-base14,hold_slack_ns,0.003797
spc_top-base14,max_delays_ns,0.909
spc_top-base14,period_ns,0.909
spc_top-base14,power_mw,408.507
spc_top-base14,setup_slack_ns,0.021824
spc_top-base14,synth_cells,43926
spc_top-base14,timed_endpoints,63463
spc_top-base14,wire_length_um,815895
spc_top-final,bench_bypass_records,0
spc_top-final,bench_bypass_records_shifted,0
spc_top-final,bench_bypass_records_unaligned,0
spc_top-final,bench_cycles,3251
spc_top-final,bench_overflow_records,0
spc_top-final,bench_overflow_records_shifted,0
spc_top-final,bench_overflow_records_unaligned,0
spc_top-final,bench_quad_words_per_cycle,3.648
spc_top-final,bench_quad_words_per_cycle_shifted,3.421
spc_top-final,bench_quad_words_per_cycle_unaligned,3.51
spc_top-final,bench_quads_per_cycle,3.648
spc_top-final,bench_quads_per_cycle_batch1,3.02
spc_top-final,bench_quads_per_cycle_coarse,1.381
spc_top-final,bench_quads_per_cycle_shifted,3.421
spc_top-final,bench_quads_per_cycle_unaligned,3.51
spc_top-final,bench_window_hold_cycles,0
spc_top-final,bench_window_hold_cycles_shifted,0
spc_top-final,bench_window_hold_cycles_unaligned,4
spc_top-final,cell_area_um2,9880.88
spc_top-final,core_area_um2,176419
spc_top-final,die_area_um2,178199
spc_top-final,excepted_endpoints,485
spc_top-final,exceptions,20
spc_top-final,hold_slack_ns,0.004015
spc_top-final,max_delays_ns,0.909
spc_top-final,period_ns,0.909
spc_top-final,power_mw,405.256
spc_top-final,setup_slack_ns,0.036022
spc_top-final,synth_cells,44091
spc_top-final,timed_endpoints,63759
spc_top-final,wire_length_um,818984
spc_top-final11,bench_bypass_records,0
spc_top-final11,bench_bypass_records_shifted,0
spc_top-final11,bench_bypass_records_unaligned,0
spc_top-final11,bench_cycles,3251
spc_top-final11,bench_overflow_records,0
spc_top-final11,bench_overflow_records_shifted,0
spc_top-final11,bench_overflow_records_unaligned,0
spc_top-final11,bench_quad_words_per_cycle,3.648
spc_top-final11,bench_quad_words_per_cycle_shifted,3.421
spc_top-final11,bench_quad_words_per_cycle_unaligned,3.51
spc_top-final11,bench_quads_per_cycle,3.648
spc_top-final11,bench_quads_per_cycle_batch1,3.02
spc_top-final11,bench_quads_per_cycle_coarse,1.381
spc_top-final11,bench_quads_per_cycle_shifted,3.421
spc_top-final11,bench_quads_per_cycle_unaligned,3.51
spc_top-final11,bench_window_hold_cycles,0
spc_top-final11,bench_window_hold_cycles_shifted,0
spc_top-final11,bench_window_hold_cycles_unaligned,4
spc_top-final11,cell_area_um2,9881.17
spc_top-final11,core_area_um2,176419
spc_top-final11,die_area_um2,178199
spc_top-final11,excepted_endpoints,485
spc_top-final11,exceptions,20
spc_top-final11,hold_slack_ns,0.003953
spc_top-final11,max_delays_ns,0.909
spc_top-final11,period_ns,0.909
spc_top-final11,power_mw,405.25
spc_top-final11,setup_slack_ns,0.006461
spc_top-final11,synth_cells,44091
spc_top-final11,timed_endpoints,63759
spc_top-final11,wire_length_um,819006
spc_top-final12,bench_bypass_records,0
spc_top-final12,bench_bypass_records_shifted,0
spc_top-final12,bench_bypass_records_unaligned,0
spc_top-final12,bench_cycles,3251
spc_top-final12,bench_overflow_records,0
spc_top-final12,bench_overflow_records_shifted,0
spc_top-final12,bench_overflow_records_unaligned,0
spc_top-final12,bench_quad_words_per_cycle,3.648
spc_top-final12,bench_quad_words_per_cycle_shifted,3.421
spc_top-final12,bench_quad_words_per_cycle_unaligned,3.51
spc_top-final12,bench_quads_per_cycle,3.648
spc_top-final12,bench_quads_per_cycle_batch1,3.02
spc_top-final12,bench_quads_per_cycle_coarse,1.382
spc_top-final12,bench_quads_per_cycle_shifted,3.421
spc_top-final12,bench_quads_per_cycle_unaligned,3.51
spc_top-final12,bench_window_hold_cycles,0
spc_top-final12,bench_window_hold_cycles_shifted,0
spc_top-final12,bench_window_hold_cycles_unaligned,4
spc_top-final12,cell_area_um2,9886.6
spc_top-final12,core_area_um2,176419
spc_top-final12,die_area_um2,178199
spc_top-final12,excepted_endpoints,485
spc_top-final12,exceptions,20
spc_top-final12,hold_slack_ns,0.003931
spc_top-final12,max_delays_ns,0.909
spc_top-final12,period_ns,0.909
spc_top-final12,power_mw,406.9
spc_top-final12,setup_slack_ns,0.042722
spc_top-final12,synth_cells,44255
spc_top-final12,timed_endpoints,63759
spc_top-final12,wire_length_um,822833
spc_top-final13,bench_bypass_records,0
spc_top-final13,bench_bypass_records_shifted,0
spc_top-final13,bench_bypass_records_unaligned,0
spc_top-final13,bench_cycles,3251
spc_top-final13,bench_overflow_records,0
spc_top-final13,bench_overflow_records_shifted,0
spc_top-final13,bench_overflow_records_unaligned,0
spc_top-final13,bench_quad_words_per_cycle,3.648
spc_top-final13,bench_quad_words_per_cycle_shifted,3.421
spc_top-final13,bench_quad_words_per_cycle_unaligned,3.51
spc_top-final13,bench_quads_per_cycle,3.648
spc_top-final13,bench_quads_per_cycle_batch1,3.02
spc_top-final13,bench_quads_per_cycle_coarse,1.382
spc_top-final13,bench_quads_per_cycle_shifted,3.421
spc_top-final13,bench_quads_per_cycle_unaligned,3.51
spc_top-final13,bench_window_hold_cycles,0
spc_top-final13,bench_window_hold_cycles_shifted,0
spc_top-final13,bench_window_hold_cycles_unaligned,4
spc_top-final13,cell_area_um2,9872.79
spc_top-final13,core_area_um2,176419
spc_top-final13,die_area_um2,178199
spc_top-final13,excepted_endpoints,485
spc_top-final13,exceptions,20
spc_top-final13,hold_slack_ns,0.003838
spc_top-final13,max_delays_ns,0.909
spc_top-final13,period_ns,0.909
spc_top-final13,power_mw,406.986
spc_top-final13,setup_slack_ns,0.033645
spc_top-final13,synth_cells,44186
spc_top-final13,timed_endpoints,63759
spc_top-final13,wire_length_um,824406
spc_top-final14,bench_bypass_records,0
spc_top-final14,bench_bypass_records_shifted,0
spc_top-final14,bench_bypass_records_unaligned,0
spc_top-final14,bench_cycles,3251
spc_top-final14,bench_overflow_records,0
spc_top-final14,bench_overflow_records_shifted,0
spc_top-final14,bench_overflow_records_unaligned,0
spc_top-final14,bench_quad_words_per_cycle,3.648
spc_top-final14,bench_quad_words_per_cycle_shifted,3.421
spc_top-final14,bench_quad_words_per_cycle_unaligned,3.51
spc_top-final14,bench_quads_per_cycle,3.648
spc_top-final14,bench_quads_per_cycle_batch1,3.02
spc_top-final14,bench_quads_per_cycle_coarse,1.382
spc_top-final14,bench_quads_per_cycle_shifted,3.421
spc_top-final14,bench_quads_per_cycle_unaligned,3.51
spc_top-final14,bench_window_hold_cycles,0
spc_top-final14,bench_window_hold_cycles_shifted,0
spc_top-final14,bench_window_hold_cycles_unaligned,4
spc_top-final14,cell_area_um2,9875.44
spc_top-final14,core_area_um2,176419
spc_top-final14,die_area_um2,178199
spc_top-final14,excepted_endpoints,485
spc_top-final14,exceptions,20
spc_top-final14,hold_slack_ns,0.003838
spc_top-final14,max_delays_ns,0.909
spc_top-final14,period_ns,0.909
spc_top-final14,power_mw,407.021
spc_top-final14,setup_slack_ns,0.02983
spc_top-final14,synth_cells,44185
spc_top-final14,timed_endpoints,63759
spc_top-final14,wire_length_um,824853
