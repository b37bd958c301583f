name,figure,value
jd_solver,bench_cycles,432260
jd_solver,bench_field_cycles,32946
jd_solver,bench_subframe_cycles,429110
jd_solver,bench_timeslot_cycles,16632
jd_solver,cell_area_um2,2.11092e+06
jd_solver,core_area_um2,4.37043e+06
jd_solver,die_area_um2,4.55887e+06
jd_solver,die_aspect,1.58264
jd_solver,excepted_endpoints,740
jd_solver,exceptions,16
jd_solver,hold_slack_ns,0.076427
jd_solver,max_delays_ns,8
jd_solver,period_ns,8
jd_solver,power_mw,83.2943
jd_solver,setup_slack_ns,0.807747
jd_solver,synth_cells,86504
jd_solver,timed_endpoints,85404
jd_solver,wire_length_um,7.58355e+06
jd_solver_revb,bench_cycles,432260
jd_solver_revb,bench_field_cycles,32946
jd_solver_revb,bench_subframe_cycles,429110
jd_solver_revb,bench_timeslot_cycles,16632
jd_solver_revb,cell_area_um2,2.11158e+06
jd_solver_revb,core_area_um2,4.37043e+06
jd_solver_revb,die_area_um2,4.55887e+06
jd_solver_revb,die_aspect,1.58264
jd_solver_revb,excepted_endpoints,740
jd_solver_revb,exceptions,16
jd_solver_revb,hold_slack_ns,0.076458
jd_solver_revb,max_delays_ns,8
jd_solver_revb,period_ns,8
jd_solver_revb,power_mw,83.298
jd_solver_revb,setup_slack_ns,0.807753
jd_solver_revb,synth_cells,86483
jd_solver_revb,timed_endpoints,85404
jd_solver_revb,wire_length_um,7.58936e+06
