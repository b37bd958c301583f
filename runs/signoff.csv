name,figure,value
jd_solver,bench_cycles,434410
jd_solver,bench_field_cycles,33125
jd_solver,bench_subframe_cycles,431258
jd_solver,bench_timeslot_cycles,16632
jd_solver,cell_area_um2,1.92412e+06
jd_solver,core_area_um2,4.37043e+06
jd_solver,die_area_um2,4.55887e+06
jd_solver,die_aspect,1.58264
jd_solver,excepted_endpoints,732
jd_solver,exceptions,16
jd_solver,hold_slack_ns,0.080375
jd_solver,max_delays_ns,8
jd_solver,period_ns,8
jd_solver,power_mw,81.7162
jd_solver,setup_slack_ns,0.690931
jd_solver,synth_cells,81744
jd_solver,timed_endpoints,71685
jd_solver,wire_length_um,6.73845e+06
jd_solver_lanes4,bench_carrier_sectors,8
jd_solver_lanes4,bench_cycles,468525
jd_solver_lanes4,bench_field_cycles,33125
jd_solver_lanes4,bench_subframe_cycles,465374
jd_solver_lanes4,bench_timeslot_cycles,16632
jd_solver_lanes4,cell_area_um2,3.18194e+06
jd_solver_lanes4,core_area_um2,6.5645e+06
jd_solver_lanes4,die_area_um2,6.79499e+06
jd_solver_lanes4,die_aspect,1.58359
jd_solver_lanes4,excepted_endpoints,732
jd_solver_lanes4,exceptions,16
jd_solver_lanes4,hold_slack_ns,0.054211
jd_solver_lanes4,max_delays_ns,8
jd_solver_lanes4,period_ns,8
jd_solver_lanes4,power_mw,139.982
jd_solver_lanes4,setup_slack_ns,0.560751
jd_solver_lanes4,synth_cells,134852
jd_solver_lanes4,timed_endpoints,115312
jd_solver_lanes4,wire_length_um,1.14573e+07
jd_solver_lanes4_revb,bench_carrier_sectors,8
jd_solver_lanes4_revb,bench_cycles,468525
jd_solver_lanes4_revb,bench_field_cycles,33125
jd_solver_lanes4_revb,bench_subframe_cycles,465374
jd_solver_lanes4_revb,bench_timeslot_cycles,16632
jd_solver_lanes4_revb,cell_area_um2,3.18194e+06
jd_solver_lanes4_revb,core_area_um2,6.5645e+06
jd_solver_lanes4_revb,die_area_um2,6.79499e+06
jd_solver_lanes4_revb,die_aspect,1.58359
jd_solver_lanes4_revb,excepted_endpoints,732
jd_solver_lanes4_revb,exceptions,16
jd_solver_lanes4_revb,hold_slack_ns,0.054212
jd_solver_lanes4_revb,max_delays_ns,8
jd_solver_lanes4_revb,period_ns,8
jd_solver_lanes4_revb,power_mw,139.993
jd_solver_lanes4_revb,setup_slack_ns,0.560736
jd_solver_lanes4_revb,synth_cells,134928
jd_solver_lanes4_revb,timed_endpoints,115312
jd_solver_lanes4_revb,wire_length_um,1.14676e+07
jd_solver_revb,bench_cycles,434410
jd_solver_revb,bench_field_cycles,33125
jd_solver_revb,bench_subframe_cycles,431258
jd_solver_revb,bench_timeslot_cycles,16632
jd_solver_revb,cell_area_um2,1.92412e+06
jd_solver_revb,core_area_um2,4.37043e+06
jd_solver_revb,die_area_um2,4.55887e+06
jd_solver_revb,die_aspect,1.58264
jd_solver_revb,excepted_endpoints,732
jd_solver_revb,exceptions,16
jd_solver_revb,hold_slack_ns,0.080381
jd_solver_revb,max_delays_ns,8
jd_solver_revb,period_ns,8
jd_solver_revb,power_mw,81.7241
jd_solver_revb,setup_slack_ns,0.689547
jd_solver_revb,synth_cells,81755
jd_solver_revb,timed_endpoints,71685
jd_solver_revb,wire_length_um,6.74697e+06
