# Synthesis of jd_solver, with its inputs from the environment that the Makefile exports

set results $::env(RESULTS)
source [file join [file dirname [info script]] synth_common.tcl]

# Each complex MAC's products are built once, apart from their surroundings, so that every revision
# builds them alike (an equivalence proof of two unlike product arrays does not end).
set_keep_hierarchy -ports jd_lane_cmul

read_rtl -top jd_solver -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

# A revision built from another's layout (rev B) takes the operators, and the times at the kept
# modules' ports, as that revision's synthesis built them, so that its netlist can be proved against
# the layout's. SYNTH_LIKE names the folder of that synthesis.
if {[info exists ::env(SYNTH_LIKE)] && $::env(SYNTH_LIKE) ne ""} {
    synthesize -like $::env(SYNTH_LIKE)/synth_choices.txt -borders $::env(SYNTH_LIKE)/synth_borders.txt
} else {
    synthesize
}

report_results
report_results > $results/synth_results.txt
report_cell_usage > $results/synth_cells.txt
report_checks -path_count 10 > $results/synth_paths.txt
report_choices > $results/synth_choices.txt
report_borders > $results/synth_borders.txt
write_netlist -flat -paths $results/synth.v
write_cell_counts -netlist $results/synth.v -top jd_solver $results/synth_counts.txt
