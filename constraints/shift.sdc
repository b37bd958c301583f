# jd_solver, scan shift mode

source /opt/signoff/sdc.tcl

# clk
create_clock -name clk -period 40.0 [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# clk_reg
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 1.2 [get_clocks clk_reg]
set_clock_uncertainty -hold 0.05 [get_clocks clk_reg]

# After the clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# The chains shift, and test_mode holds both synchronized resets inactive.
# The reset synchronizers' own flops are scan flops that rst_n and rst_reg_n
# clear, so a chain that holds them shifts only while both pins are 1. With
# the pins constant, shift mode has no reset paths to bound.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports rst_reg_n]

# Port electrical
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_max_fanout 8 [current_design]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Functional ports
# The functional ports keep their budgets from the functional mode, so that every path stays timed.

# Front-end link, north
set core_edge [at_mean_arrival clk]
set fe_inputs [get_ports {fe_data[*] fe_sop fe_valid}]
set_input_delay {*}$core_edge -max 3.2 $fe_inputs
set_input_delay {*}$core_edge -min 0.0 $fe_inputs
set_output_delay {*}$core_edge -max 3.2 [get_ports fe_ready]
set_output_delay {*}$core_edge -min 0.0 [get_ports fe_ready]

# Output link, south
set dm_outputs [get_ports {dm_data[*] dm_valid}]
set_output_delay {*}$core_edge -max 3.2 $dm_outputs
set_output_delay {*}$core_edge -min 0.0 $dm_outputs
set_input_delay {*}$core_edge -max 3.2 [get_ports dm_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports dm_ready]

# Downlink pass-through, west to east
set dl_inputs [get_ports {dl_west_data[*] dl_west_valid}]
set dl_outputs [get_ports {dl_east_data[*] dl_east_valid}]
set_input_delay {*}$core_edge -max 4.0 $dl_inputs
set_input_delay {*}$core_edge -min 0.0 $dl_inputs
set_output_delay {*}$core_edge -max 4.0 $dl_outputs
set_output_delay {*}$core_edge -min 0.0 $dl_outputs

# Scan ports
# Chain 15 belongs to the register port's clock.
set reg_edge [at_mean_arrival clk_reg]
set scan_inputs {}
set scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend scan_inputs "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_edge -max 3.2 [get_ports $scan_inputs]
set_input_delay {*}$core_edge -min 0.0 [get_ports $scan_inputs]
set_output_delay {*}$core_edge -max 3.2 [get_ports $scan_outputs]
set_output_delay {*}$core_edge -min 0.0 [get_ports $scan_outputs]
set_input_delay {*}$reg_edge -max 3.2 [get_ports {scan_in[15]}]
set_input_delay {*}$reg_edge -min 0.0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_edge -max 3.2 [get_ports {scan_out[15]}]
set_output_delay {*}$reg_edge -min 0.0 [get_ports {scan_out[15]}]

# Register port, south
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max 10.0 $reg_inputs
set_input_delay {*}$reg_edge -min 0.0 $reg_inputs
set_output_delay {*}$reg_edge -max 10.0 $reg_outputs
set_output_delay {*}$reg_edge -min 0.0 $reg_outputs

# Register-port crossings
# Configuration and status move between clk and clk_reg by four-phase handshakes through two-stage
# synchronizers, and the data bundles are held stable until the far side acknowledges. One core
# period bounds the skew between a request and its bundle, and hold does not apply between the domains.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks clk_reg]
