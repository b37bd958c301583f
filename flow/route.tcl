# Routing: global route with repair and antenna diodes, then detailed route and a repair round on the
# extracted wires

source [file join [file dirname [info script]] load.tcl]

# Detailed route, then diodes for what the router's own cure leaves, each round followed by another
# route
proc route_with_diodes {} {
    global results route
    detailed_route -output_drc $results/5_2_route_drc.rpt
    for {set round 0} {$round < $route(antenna_rounds)} {incr round} {
        if {[check_antennas -report_file $results/5_2_antennas.rpt] == 0} break
        repair_antennas $route(antenna_cell)
        detailed_route -output_drc $results/5_2_route_drc.rpt
    }
    check_antennas -report_file $results/5_2_antennas.rpt
}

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
        route_with_diodes
        save_stage 5_2_detail

        # Repair on the extracted wires
        # Repair before routing works on estimates, which came out lighter than the routed wires:
        # drivers left near the slew limit on placement's estimates reach it once routed, and size-1
        # drivers that placement's setup repair left on long wires cost the worst paths at sign-off.
        # One round on the extracted parasitics takes each net back inside the slew margin and
        # repairs setup to a margin of its own; new and resized cells alone are placed, and only
        # their nets are routed again. Spare cells are untouched. Hold is left to the tree's repair:
        # here it put in 2,372 buffers for 94 endpoints under the 0.1 ns margin, where sign-off
        # found hold met by 0.076 ns without them.
        # Each corner takes sign-off's capacitance scaling of the nominal extraction, as the hand-off
        # views do: the flow's nominal slack came out 0.1 to 0.35 ns over sign-off's on paths of long
        # wires.
        extract_parasitics -ext_model_file $rcx_rules
        write_spef $results/5_2_detail.spef
        foreach corner $corners {
            write_scaled_spef $results/5_2_detail.spef $results/5_2_detail_$corner.spef [dict get $handoff(capacitance) $corner]
            read_spef -corner $corner $results/5_2_detail_$corner.spef
        }
        report_stage 5_2_before_repair
        set before [dict create]
        foreach inst [[ord::get_db_block] getInsts] {
            dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
        }
        global_route -start_incremental
        repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
        repair_timing -setup -setup_margin $repair(routed_setup_margin)
        set locked {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
                    && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
                $inst setPlacementStatus LOCKED
                lappend locked $inst
            }
        }
        detailed_placement
        foreach inst $locked { $inst setPlacementStatus PLACED }
        check_placement
        set changed {}
        foreach inst [[ord::get_db_block] getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name] || [dict get $before $name] ne [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
                lappend changed $inst
            }
        }
        set nets {}
        foreach inst $changed {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
            }
        }
        foreach net [lsort -unique $nets] {
            set wire [$net getWire]
            if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        }
        puts "repair on the routed wires: [llength $changed] cells new, resized or moved, [llength [lsort -unique $nets]] nets routed again"
        global_route -end_incremental
        route_with_diodes
        save_stage 5_2_route
    }
}
