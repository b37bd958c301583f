# Synthesis of jd_solver, with its inputs from the environment that the Makefile exports

set results $::env(RESULTS)
source [file join [file dirname [info script]] synth_common.tcl]

read_rtl -top jd_solver -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize

report_results
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_checks -path_count 10 > $results/synth_paths.txt
write_netlist $results/synth.v
write_cell_counts -netlist $results/synth.v -top jd_solver $results/synth_counts.txt
