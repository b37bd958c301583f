# Routing: global route with repair and antenna diodes, then detailed route

source [file join [file dirname [info script]] load.tcl]

switch $::env(ROUTE_STEP) {
    global {
        load_stage 4_1_cts
        set ::clock_tree_built 1
        read_constraints

        global_route -congestion_report_file $results/5_1_congestion.rpt
        estimate_parasitics -global_routing
        report_stage 5_1_before_repair

        global_route -start_incremental
        repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
        repair_timing -setup -setup_margin $repair(setup_margin)
        repair_timing -hold -hold_margin $repair(hold_margin)
        detailed_placement
        global_route -end_incremental

        repair_antennas $route(antenna_cell)
        check_antennas -report_file $results/5_1_antennas.rpt
        check_placement

        estimate_parasitics -global_routing
        report_stage 5_1_global_route
        save_stage 5_1_global_route
    }
    detail {
        load_stage 5_1_global_route
        set ::clock_tree_built 1
        read_constraints
        global_route
        detailed_route -output_drc $results/5_2_route_drc.rpt

        # Diodes for what the router's own cure leaves, each round followed by another route
        for {set round 0} {$round < $route(antenna_rounds)} {incr round} {
            if {[check_antennas -report_file $results/5_2_antennas.rpt] == 0} break
            repair_antennas $route(antenna_cell)
            detailed_route -output_drc $results/5_2_route_drc.rpt
        }
        check_antennas -report_file $results/5_2_antennas.rpt
        save_stage 5_2_route
    }
}
