# Clock tree, port budgets against the tree, timing repair

source [file join [file dirname [info script]] load.tcl]

load_stage 3_3_place
set block [ord::get_db_block]

# SRAM clock pins leave the register tree
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getName] ni {A_CLK B_CLK}} continue
        lappend macro_clocks [list $iterm $net]
        $iterm disconnect
    }
}

# ODB-0445 in repair after the tree is avoided by building it without non-default rules.
clock_tree_synthesis -sink_clustering_size $cts(cluster_size) -max_skew $cts(max_skew) -apply_ndr none

# SRAM branch from the clock port, a buffer beside each macro's clock pins
set dbu [$block getDefUnits]
set leaf [[ord::get_db] findMaster $cts(macro_buffer)]
foreach net [lsort -unique [lmap pair $macro_clocks { lindex $pair 1 }]] {
    set by_macro {}
    foreach pair $macro_clocks {
        if {[lindex $pair 1] eq $net} { dict lappend by_macro [[lindex $pair 0] getInst] [lindex $pair 0] }
    }
    set leaves {}
    dict for {macro iterms} $by_macro {
        lassign [[lindex $iterms 0] getAvgXY] found x y
        set box [$macro getBBox]
        set offset [expr {20 * $dbu}]
        set y [expr {abs($y - [$box yMin]) < abs($y - [$box yMax]) ? [$box yMin] - $offset : [$box yMax] + $offset}]
        set inst [odb::dbInst_create $block $leaf "clk_sram_leaf_[llength $leaves]"]
        set leaf_net [odb::dbNet_create $block "clk_sram_leaf_[llength $leaves]_net"]
        [$inst findITerm X] connect $leaf_net
        foreach iterm $iterms { $iterm connect $leaf_net }
        $inst setLocation [expr {$x - [$leaf getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
        lappend leaves [list [$inst findITerm A] $x $y]
    }
    lassign [build_buffer_tree $net $leaves $cts(macro_buffer) $cts(macro_fanout) clk_sram] count levels
    puts "cts: [dict size $by_macro] SRAMs on a branch of [expr {$count + [llength $leaves]}] buffers"
}
repair_clock_nets

# Port budgets follow the tree
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew -setup
report_clock_skew -hold

repair_timing -setup -setup_margin $repair(setup_margin)
repair_timing -hold -hold_margin $repair(hold_margin)
detailed_placement
check_placement

estimate_parasitics -placement
report_stage 4_1_cts
save_stage 4_1_cts
