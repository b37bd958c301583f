# Session set-up common to the layout stages

source [file join [file dirname [info script]] settings.tcl]

set_thread_count $threads

proc read_libraries {} {
    global corners corner_libs
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib $corner_libs($corner) {
            read_liberty -corner $corner $lib
        }
    }
}

proc read_constraints {} {
    global sdc_file rc_file dont_use repair
    read_sdc $sdc_file
    set_max_transition $repair(max_slew) [current_design]
    source $rc_file
    set_dont_use $dont_use
}

proc routing_setup {} {
    global place
    set_routing_layers -signal $place(signal_layers) -clock $place(clock_layers)
    foreach {layer adjustment} $place(layer_adjustment) {
        set_global_routing_layer_adjustment $layer $adjustment
    }
}

proc load_stage {name} {
    global results
    read_libraries
    read_db $results/$name.odb
    read_constraints
    routing_setup
}

proc save_stage {name} {
    global results
    write_db $results/$name.odb
}

proc report_stage {name} {
    global results
    set report $results/$name.rpt
    report_worst_slack -max -digits 3 > $report
    report_tns -max -digits 3 >> $report
    report_worst_slack -min -digits 3 >> $report
    report_tns -min -digits 3 >> $report
    report_design_area >> $report
    report_check_types -max_slew -max_capacitance -max_fanout >> $report

    # Worst endpoints, setup at the slow corner and hold at the fast one
    report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $report
    report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $report

    # SRAM read paths, one for each read port
    set reads $results/$name.sram.rpt
    close [open $reads w]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach port {A_DOUT B_DOUT} {
            set pins [get_pins -quiet "[$inst getName]/${port}*"]
            if {![llength $pins]} continue
            report_checks -path_delay max -scenes slow -through $pins -format full_clock_expanded \
                -fields {slew cap input_pins fanout} -digits 3 >> $reads
        }
    }
    report_buses $name
}

# Pins of the registers whose names match
proc pins_of_registers {cells pattern pin_name} {
    set found {}
    foreach cell $cells {
        if {![regexp $pattern [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq $pin_name} { lappend found $pin }
        }
    }
    return $found
}

# Buses to the lanes
# Worst setup slack, lane by lane, of the coefficient bus (from its stage in the correlator to the
# lane, and the lane's ready back) and of the matched-filter bus (from the input unit to the lane,
# and back).
proc report_buses {name} {
    global results
    set registers [all_registers -cells]
    set bus_clk [pins_of_registers $registers {^u_correlator\.u_bus\.} CLK]
    set bus_d [pins_of_registers $registers {^u_correlator\.u_bus\.} D]
    set input_clk [pins_of_registers $registers {^u_input_unit\.} CLK]
    set input_d [pins_of_registers $registers {^u_input_unit\.} D]
    set lanes {}
    foreach cell $registers {
        if {[regexp {^gen_lane\[(\d+)\]} [get_full_name $cell] -> lane]} { lappend lanes $lane }
    }

    set report [open $results/$name.bus.rpt w]
    puts $report [format "%-5s %12s %12s %12s %12s" lane coefficient ready matched ready]
    foreach lane [lsort -integer -unique $lanes] {
        set lane_clk [pins_of_registers $registers "^gen_lane\\\[$lane\\\]" CLK]
        set lane_d [pins_of_registers $registers "^gen_lane\\\[$lane\\\]" D]
        set slacks {}
        foreach {from to} [list $bus_clk $lane_d $lane_clk $bus_d $input_clk $lane_d $lane_clk $input_d] {
            set path [find_timing_paths -path_delay max -scenes slow -from $from -to $to]
            lappend slacks [expr {[llength $path] ? [format %.3f [get_property [lindex $path 0] slack]] : "none"}]
        }
        puts $report [format "%-5s %12s %12s %12s %12s" $lane {*}$slacks]
    }
    close $report
}

# write_scaled_spef(nominal, scaled, factor): a copy of the SPEF with every capacitance scaled,
# through the file's capacitance unit
proc write_scaled_spef {nominal scaled factor} {
    set in [open $nominal]
    set out [open $scaled w]
    set found 0
    while {[gets $in line] >= 0} {
        if {[regexp {^\*C_UNIT\s+(\S+)\s+(\S+)} $line -> value unit]} {
            puts $out "*C_UNIT [expr {$value * $factor}] $unit"
            set found 1
            break
        }
        puts $out $line
    }
    fcopy $in $out
    close $in
    close $out
    if {!$found} { error "$nominal has no capacitance unit" }
}

proc save_def {name} {
    global results
    write_def $results/$name.def
}

# Groups of sinks {object x y} for a buffer tree: halves along the wider side until a group fits the
# fanout limit.
proc split_groups {sinks limit} {
    if {[llength $sinks] <= $limit} { return [list $sinks] }
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set wide [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide ? 1 : 2}] $sinks]
    set groups [expr {int(ceil([llength $sinks] / double($limit)))}]
    set cut [expr {int(ceil($groups / 2.0)) * $limit}]
    if {$cut >= [llength $sorted]} { set cut [expr {[llength $sorted] / 2}] }
    concat [split_groups [lrange $sorted 0 [expr {$cut - 1}]] $limit] [split_groups [lrange $sorted $cut end] $limit]
}

# A buffer tree from the net root to the sinks {iterm x y}, a buffer at the centre of each group.
proc build_buffer_tree {root sinks master_name limit prefix} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    set level 0
    set count 0
    while {[llength $sinks] > $limit} {
        set next {}
        foreach group [split_groups $sinks $limit] {
            set name "${prefix}_${level}_$count"
            set inst [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$inst findITerm X] connect $net
            set x 0
            set y 0
            foreach sink $group {
                [lindex $sink 0] connect $net
                set x [expr {$x + [lindex $sink 1]}]
                set y [expr {$y + [lindex $sink 2]}]
            }
            set x [expr {$x / [llength $group]}]
            set y [expr {$y / [llength $group]}]
            $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
            $inst setPlacementStatus PLACED
            lappend next [list [$inst findITerm A] $x $y]
            incr count
        }
        set sinks $next
        incr level
    }
    foreach sink $sinks { [lindex $sink 0] connect $root }
    list $count $level
}
