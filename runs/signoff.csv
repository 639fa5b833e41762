name,figure,value
harq_combiner,bench_handoff_cycles,1971
harq_combiner,bench_lane_rate,1
harq_combiner,cell_area_um2,616118
harq_combiner,core_area_um2,3.44943e+06
harq_combiner,die_area_um2,3.53206e+06
harq_combiner,die_aspect,1.4923
harq_combiner,excepted_endpoints,6942
harq_combiner,exceptions,10
harq_combiner,hold_slack_ns,0.024027
harq_combiner,max_delays_ns,8.7
harq_combiner,period_ns,8.7
harq_combiner,power_mw,71.5618
harq_combiner,setup_slack_ns,0.171612
harq_combiner,synth_cells,28600
harq_combiner,timed_endpoints,34795
harq_combiner,wire_length_um,2.9629e+06
harq_combiner_122m88,bench_handoff_cycles,1933
harq_combiner_122m88,bench_lane_rate,1
harq_combiner_122m88,cell_area_um2,636753
harq_combiner_122m88,core_area_um2,3.44943e+06
harq_combiner_122m88,die_area_um2,3.53206e+06
harq_combiner_122m88,die_aspect,1.4923
harq_combiner_122m88,excepted_endpoints,6912
harq_combiner_122m88,exceptions,10
harq_combiner_122m88,hold_slack_ns,0.02026
harq_combiner_122m88,max_delays_ns,8.138
harq_combiner_122m88,period_ns,8.138
harq_combiner_122m88,power_mw,77.1411
harq_combiner_122m88,setup_slack_ns,0.245328
harq_combiner_122m88,synth_cells,28800
harq_combiner_122m88,timed_endpoints,34780
harq_combiner_122m88,wire_length_um,2.98003e+06
harq_combiner_dec_held,bench_handoff_cycles,1933
harq_combiner_dec_held,bench_lane_rate,1
harq_combiner_dec_held,cell_area_um2,646268
harq_combiner_dec_held,core_area_um2,3.44943e+06
harq_combiner_dec_held,die_area_um2,3.53206e+06
harq_combiner_dec_held,die_aspect,1.4923
harq_combiner_dec_held,excepted_endpoints,6906
harq_combiner_dec_held,exceptions,10
harq_combiner_dec_held,hold_slack_ns,0.011322
harq_combiner_dec_held,max_delays_ns,8.138
harq_combiner_dec_held,period_ns,8.138
harq_combiner_dec_held,power_mw,77.8185
harq_combiner_dec_held,setup_slack_ns,0.177158
harq_combiner_dec_held,synth_cells,28762
harq_combiner_dec_held,timed_endpoints,34972
harq_combiner_dec_held,wire_length_um,3.00804e+06
harq_combiner_dec_held_115m,bench_handoff_cycles,1971
harq_combiner_dec_held_115m,bench_lane_rate,1
harq_combiner_dec_held_115m,cell_area_um2,646268
harq_combiner_dec_held_115m,core_area_um2,3.44943e+06
harq_combiner_dec_held_115m,die_area_um2,3.53206e+06
harq_combiner_dec_held_115m,die_aspect,1.4923
harq_combiner_dec_held_115m,excepted_endpoints,6906
harq_combiner_dec_held_115m,exceptions,10
harq_combiner_dec_held_115m,hold_slack_ns,0.011322
harq_combiner_dec_held_115m,max_delays_ns,8.7
harq_combiner_dec_held_115m,period_ns,8.7
harq_combiner_dec_held_115m,power_mw,73.5841
harq_combiner_dec_held_115m,setup_slack_ns,0.367709
harq_combiner_dec_held_115m,synth_cells,28762
harq_combiner_dec_held_115m,timed_endpoints,34972
harq_combiner_dec_held_115m,wire_length_um,3.00804e+06
harq_combiner_lp,bench_handoff_cycles,1971
harq_combiner_lp,bench_lane_rate,1
harq_combiner_lp,cell_area_um2,629272
harq_combiner_lp,core_area_um2,3.44943e+06
harq_combiner_lp,die_area_um2,3.53206e+06
harq_combiner_lp,die_aspect,1.4923
harq_combiner_lp,excepted_endpoints,6974
harq_combiner_lp,exceptions,10
harq_combiner_lp,hold_slack_ns,0.041356
harq_combiner_lp,max_delays_ns,8.7
harq_combiner_lp,period_ns,8.7
harq_combiner_lp,power_mw,42.8942
harq_combiner_lp,setup_slack_ns,0.281262
harq_combiner_lp,synth_cells,27958
harq_combiner_lp,timed_endpoints,35435
harq_combiner_lp,wire_length_um,2.97117e+06
harq_combiner_saturation,bench_handoff_cycles,1971
harq_combiner_saturation,bench_lane_rate,1
harq_combiner_saturation,cell_area_um2,616698
harq_combiner_saturation,core_area_um2,3.44943e+06
harq_combiner_saturation,die_area_um2,3.53206e+06
harq_combiner_saturation,die_aspect,1.4923
harq_combiner_saturation,excepted_endpoints,6942
harq_combiner_saturation,exceptions,10
harq_combiner_saturation,hold_slack_ns,0.02402
harq_combiner_saturation,max_delays_ns,8.7
harq_combiner_saturation,period_ns,8.7
harq_combiner_saturation,power_mw,71.5834
harq_combiner_saturation,setup_slack_ns,0.171612
harq_combiner_saturation,synth_cells,28800
harq_combiner_saturation,timed_endpoints,34795
harq_combiner_saturation,wire_length_um,2.96635e+06
harq_combiner_spares,bench_handoff_cycles,1933
harq_combiner_spares,bench_lane_rate,1
harq_combiner_spares,cell_area_um2,646268
harq_combiner_spares,core_area_um2,3.44943e+06
harq_combiner_spares,die_area_um2,3.53206e+06
harq_combiner_spares,die_aspect,1.4923
harq_combiner_spares,excepted_endpoints,6904
harq_combiner_spares,exceptions,10
harq_combiner_spares,hold_slack_ns,0.011303
harq_combiner_spares,max_delays_ns,8.138
harq_combiner_spares,period_ns,8.138
harq_combiner_spares,power_mw,77.8156
harq_combiner_spares,setup_slack_ns,0.177889
harq_combiner_spares,synth_cells,28800
harq_combiner_spares,timed_endpoints,34968
harq_combiner_spares,wire_length_um,3.00535e+06
harq_combiner_spares_115m,bench_handoff_cycles,1971
harq_combiner_spares_115m,bench_lane_rate,1
harq_combiner_spares_115m,cell_area_um2,646268
harq_combiner_spares_115m,core_area_um2,3.44943e+06
harq_combiner_spares_115m,die_area_um2,3.53206e+06
harq_combiner_spares_115m,die_aspect,1.4923
harq_combiner_spares_115m,excepted_endpoints,6904
harq_combiner_spares_115m,exceptions,10
harq_combiner_spares_115m,hold_slack_ns,0.011303
harq_combiner_spares_115m,max_delays_ns,8.7
harq_combiner_spares_115m,period_ns,8.7
harq_combiner_spares_115m,power_mw,73.5812
harq_combiner_spares_115m,setup_slack_ns,0.373438
harq_combiner_spares_115m,synth_cells,28800
harq_combiner_spares_115m,timed_endpoints,34968
harq_combiner_spares_115m,wire_length_um,3.00535e+06
