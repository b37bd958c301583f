# Hand-off views of the final layout: the abstract, the constraints of each mode, and the parasitics and
# timing model of each corner

source [file join [file dirname [info script]] load.tcl]

set views $results/handoff
# Files take the level's name (jd_solver or jd_solver_revb); the cell keeps the database's.
set level $::env(HANDOFF_LEVEL)

proc read_corner {corner} {
    global corner_libs
    define_corners $corner
    foreach lib $corner_libs($corner) {
        read_liberty $lib
    }
}

switch $::env(HANDOFF_STEP) {
    abstract {
        read_db $results/6_final.odb
        write_abstract_lef -bloat_occupied_layers $views/$level.lef
    }
    constraints {
        set mode $::env(HANDOFF_MODE)
        read_corner slow
        read_db $results/6_final.odb
        read_spef $views/${level}_slow.spef
        set ::clock_tree_built 1
        read_sdc constraints/$mode.sdc
        write_sdc $views/${level}_$mode.sdc
    }
    corner {
        set corner $::env(HANDOFF_CORNER)
        read_corner $corner
        read_db $results/6_final.odb

        # Parasitics
        # The nominal extraction is scaled through the file's capacitance unit.
        extract_parasitics -ext_model_file $rcx_rules
        set nominal $views/${level}_$corner.nominal.spef
        write_spef $nominal
        set spef $views/${level}_$corner.spef
        write_scaled_spef $nominal $spef [dict get $handoff(capacitance) $corner]
        file delete $nominal
        read_spef $spef

        # Timing model
        # The constraints have no driving cells, which the model would count into every arc.
        set ::clock_tree_built 1
        read_sdc $views/model.sdc
        report_worst_slack -max -digits 3
        report_worst_slack -min -digits 3
        write_timing_model -library_name ${level}_$corner $views/${level}_$corner.lib
    }
}
