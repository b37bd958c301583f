# Synthesis of jd_solver with every lane module kept apart, for the area of each module

set results $::env(RESULTS)
source [file join [file dirname [info script]] synth_common.tcl]

# No logic is optimised across the kept borders, so this netlist differs a little from the release
# netlist and serves measurement only.
set_keep_hierarchy jd_lane jd_lane_*

read_rtl -top jd_solver -parameter LANES=$::env(LANES) {*}$::env(RTL_FILES)
read_sdc -read_dir /opt/signoff $::env(SDC_FILE)

synthesize

report_results > $results/lane_synth_results.txt
report_cell_usage > $results/lane_synth_cells.txt
write_netlist -flat -paths $results/lane_synth.v
