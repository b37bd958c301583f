# Fill, final database, DEF, netlist and extracted timing

source [file join [file dirname [info script]] load.tcl]

load_stage 5_2_route
set ::clock_tree_built 1
read_constraints

filler_placement $finish(fill_cells)
global_connect
check_placement

save_stage 6_final
save_def 6_final
write_verilog $results/6_final.v

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage 6_final
