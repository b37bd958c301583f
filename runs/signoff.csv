name,figure,value
jd_solver,bench_cycles,434410
jd_solver,bench_field_cycles,33125
jd_solver,bench_subframe_cycles,431258
jd_solver,bench_timeslot_cycles,16632
jd_solver,cell_area_um2,1.86372e+06
jd_solver,core_area_um2,4.37043e+06
jd_solver,die_area_um2,4.55887e+06
jd_solver,die_aspect,1.58264
jd_solver,excepted_endpoints,740
jd_solver,exceptions,16
jd_solver,hold_slack_ns,0.074706
jd_solver,max_delays_ns,8
jd_solver,period_ns,8
jd_solver,power_mw,81.0716
jd_solver,setup_slack_ns,0.415165
jd_solver,synth_cells,82255
jd_solver,timed_endpoints,71684
jd_solver,wire_length_um,7.08626e+06
jd_solver_revb,bench_cycles,434410
jd_solver_revb,bench_field_cycles,33125
jd_solver_revb,bench_subframe_cycles,431258
jd_solver_revb,bench_timeslot_cycles,16632
jd_solver_revb,cell_area_um2,1.86438e+06
jd_solver_revb,core_area_um2,4.37043e+06
jd_solver_revb,die_area_um2,4.55887e+06
jd_solver_revb,die_aspect,1.58264
jd_solver_revb,excepted_endpoints,740
jd_solver_revb,exceptions,16
jd_solver_revb,hold_slack_ns,0.075025
jd_solver_revb,max_delays_ns,8
jd_solver_revb,period_ns,8
jd_solver_revb,power_mw,81.0763
jd_solver_revb,setup_slack_ns,0.415166
jd_solver_revb,synth_cells,82426
jd_solver_revb,timed_endpoints,71684
jd_solver_revb,wire_length_um,7.09128e+06
