# Placement: a first global placement for the scan stitch, then timing-driven placement and, after
# the spare cells, repair

source [file join [file dirname [info script]] load.tcl]

switch $::env(PLACE_STEP) {
    global {
        load_stage 2_3_pdn

        # Synthesis buffers go before the first placement, which rebuilds them by place. They are
        # named one by one, since remove_buffers without names would strip every buffer.
        set buffers {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match sg13g2_buf_* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {
                lappend buffers [$inst getName]
            }
        }
        if {[llength $buffers]} { remove_buffers {*}$buffers }

        global_placement -density $place(density) -random_seed $place(seed)
        save_stage 3_1_global
    }
    timing {
        load_stage 3_2_stitch
        set block [ord::get_db_block]

        # Tie cells
        # Synthesis leaves one tie cell for every constant input, such as the reset pins of registers
        # without a reset. Repair would buffer that net into a tree for its fanout, and no timer here
        # sees its slew, since a constant has no arrival. Each load gets a tie cell of its own instead,
        # which repair then leaves apart.
        foreach tie $place(tie_pins) {
            repair_tie_fanout -separation $place(tie_separation) $tie
        }

        # The scan_en buffers join the lane whose region holds them.
        foreach inst [$block getInsts] {
            if {![string match scan_en_tree_* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
            lassign [$inst getLocation] x y
            foreach region [$block getRegions] {
                foreach box [$region getBoundaries] {
                    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
                        [lindex [$region getGroups] 0] addInst $inst
                    }
                }
            }
        }

        estimate_parasitics -placement
        global_placement -timing_driven -skip_initial_place -density $place(density) -random_seed $place(seed)

        # Repair and tree buffers join no region, so the regions go once the lanes stand.
        foreach region [$block getRegions] {
            foreach group [$region getGroups] { odb::dbGroup_destroy $group }
            odb::dbRegion_destroy $region
        }
        save_stage 3_3_timing
    }
    repair {
        # The spare cells stand fixed and untouched from here on (flow/spares.tcl).
        load_stage 3_3_spares
        set block [ord::get_db_block]

        # Port buffers
        # Every switching port gets a buffer of its own beside its pin. On the pass-through's inputs,
        # whose first stage sits at the pins, it is also the delay that hold repair can build on.
        buffer_ports -inputs -outputs
        detailed_placement

        estimate_parasitics -placement
        repair_design -slew_margin $repair(slew_margin) -cap_margin $repair(cap_margin)
        report_stage 3_3_before_repair

        # Setup is repaired here on ideal clocks already, so that the tree is built on a placement
        # that meets timing; hold waits for the tree.
        repair_timing -setup -setup_margin $repair(setup_margin)
        detailed_placement
        check_placement
        estimate_parasitics -placement
        report_stage 3_3_place
        save_stage 3_3_place
        save_def 3_3_place
    }
}
