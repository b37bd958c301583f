# Rev B on the base revision's final database: each lane's iterate is gated with wb_active

source [file join [file dirname [info script]] load.tcl]

# The ECO runs beside other work, so it takes make's THREADS and not the flow's own count.
set_thread_count $::env(THREADS)

read_libraries
read_db $::env(ECO_BASE)/6_final.odb
set ::clock_tree_built 1
read_constraints
routing_setup

set block [ord::get_db_block]
set db [ord::get_db]
set gate_master [$db findMaster sg13g2_and2_1]
set enable_buffer [$db findMaster sg13g2_buf_2]
set enable_fanout 8
set cell_limit 300

# Start state, for the count of added and moved cells
# Fill cells are left out, because they are taken out and put back around the new cells.
proc cell_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
        dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

proc count_changes {start} {
    set added 0
    set moved 0
    dict for {name place} [cell_places] {
        if {![dict exists $start $name]} {
            incr added
        } elseif {$place ne [dict get $start $name]} {
            incr moved
        }
    }
    list $added $moved
}

set start_cells [cell_places]

# Write-back registers by lane
# Odb keeps the escapes of bus brackets in net names, so the patterns match a backslash before them.
set iterate_nets [dict create]
set enable_nets [dict create]
foreach net [$block getNets] {
    set name [$net getName]
    if {[regexp {lane\\\[(\d+)\\\]\.u_lane\.u_writeback\.rounded_([iq])\\\[(\d+)\\\]$} $name -> lane part bit]} {
        dict lappend iterate_nets $lane [list $net $part $bit]
    } elseif {[regexp {lane\\\[(\d+)\\\]\.u_lane\.u_writeback\.wb_active$} $name -> lane]} {
        dict set enable_nets $lane $net
    }
}
if {[dict size $iterate_nets] == 0 || [dict size $iterate_nets] != [dict size $enable_nets]} {
    error "found iterates of [dict size $iterate_nets] lanes and wb_active of [dict size $enable_nets]"
}

remove_fillers
global_route -start_incremental

# Gates between each iterate register and its former loads
# The register's scan path (SCD of the next flop in the chain) must stay ungated, so that the chains
# are the base revision's. Where hold repair put buffers, delay cells or an inverter pair in front of
# that SCD and they feed nothing else, they stay on the register's net as they are. Where such cells
# also feed functional loads, they go behind the gate, and each SCD or scan-only cell that they feed
# gets a cell of its own on the register's net instead, a delay cell or an inverter as the path's
# polarity asks. No cell is left driving nothing, and none is removed.

# scan_only(iterm): whether the load iterm is a buffer, delay cell or inverter whose whole fan-out
# ends at SCD pins
proc scan_only {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} { return 0 }
    set reached 0
    foreach other [$inst getITerms] {
        if {![$other isOutputSignal]} continue
        set net [$other getNet]
        if {$net eq "NULL" || [llength [$net getBTerms]] > 0} { return 0 }
        foreach load [$net getITerms] {
            if {[$load isOutputSignal]} continue
            if {[[$load getMTerm] getName] eq "SCD" || [scan_only $load]} {
                set reached 1
            } else {
                return 0
            }
        }
    }
    return $reached
}

proc scan_inputs {net inverted} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" || [scan_only $iterm]} {
            lappend found [list $iterm $inverted]
        } elseif {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend found {*}[scan_inputs [$other getNet] [expr {$inverted ^ [string match sg13g2_inv* $master]}]]
                }
            }
        }
    }
    return $found
}

set scan_delay [$db findMaster sg13g2_dlygate4sd3_1]
set scan_inverter [$db findMaster sg13g2_inv_1]
set touched_nets {}
foreach lane [lsort -integer [dict keys $iterate_nets]] {
    set nets [dict get $iterate_nets $lane]
    if {[llength $nets] != 32} { error "lane $lane has [llength $nets] iterate bits, 32 expected" }
    set enable_net [dict get $enable_nets $lane]
    set enable_sinks {}

    foreach entry $nets {
        lassign $entry net part bit
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[[$iterm getMTerm] getName] ne "SCD" && ![scan_only $iterm]} {
                lappend loads $iterm
            }
        }
        if {$driver eq "" || [llength $loads] == 0 || [llength [$net getBTerms]] > 0} {
            error "[$net getName]: unexpected driver or loads"
        }
        # SCD pins and scan-only cells behind the loads that go behind the gate
        set deep_scan {}
        foreach iterm $loads {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^sg13g2_(buf|dlygate|inv)} $master]} continue
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
                    lappend deep_scan {*}[scan_inputs [$other getNet] [string match sg13g2_inv* $master]]
                }
            }
        }

        set gate [odb::dbInst_create $block $gate_master revb_lane${lane}_gate_${part}_${bit}]
        set gated_net [odb::dbNet_create $block revb_lane${lane}_iterate_${part}_${bit}]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $gated_net
        }
        [$gate findITerm A] connect $net
        [$gate findITerm X] connect $gated_net

        set register [$driver getInst]
        lassign [$register getLocation] x y
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED
        lappend enable_sinks [list [$gate findITerm B] $x $y]
        lappend touched_nets $net

        set count 0
        foreach found $deep_scan {
            lassign $found scan_pin inverted
            set master [expr {$inverted ? $scan_inverter : $scan_delay}]
            set name revb_lane${lane}_scan_${part}_${bit}_$count
            set cell [odb::dbInst_create $block $master $name]
            set cell_net [odb::dbNet_create $block ${name}_net]
            lappend touched_nets [$scan_pin getNet]
            $scan_pin disconnect
            $scan_pin connect $cell_net
            [$cell findITerm A] connect $net
            [$cell findITerm [expr {$inverted ? "Y" : "X"}]] connect $cell_net
            lassign [[$scan_pin getInst] getLocation] sx sy
            $cell setLocation $sx $sy
            $cell setPlacementStatus PLACED
            incr count
        }
    }

    # wb_active fans out to 32 gates, so it gets a buffer tree within the fanout limit. The register
    # keeps the loads it already has, which can leave no room for the tree's first level, so the tree
    # hangs from one buffer beside the register and adds a single load to it.
    set enable_driver ""
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isOutputSignal]} { set enable_driver $iterm }
    }
    if {$enable_driver eq ""} { error "[$enable_net getName] has no driver" }
    lassign [[$enable_driver getInst] getLocation] x y
    set root [odb::dbInst_create $block $enable_buffer revb_lane${lane}_active_root]
    set root_net [odb::dbNet_create $block revb_lane${lane}_active_root_net]
    [$root findITerm A] connect $enable_net
    [$root findITerm X] connect $root_net
    $root setLocation $x $y
    $root setPlacementStatus PLACED
    build_buffer_tree $root_net $enable_sinks [$enable_buffer getName] $enable_fanout revb_lane${lane}_active
    lappend touched_nets $enable_net $root_net
    puts "lane $lane: [llength $nets] iterate bits gated by [$enable_net getName]"
}

# No buffer, delay cell or inverter may be left driving nothing
set idle {}
foreach inst [$block getInsts] {
    if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || ([llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0)} {
            lappend idle [$inst getName]
        }
    }
}
if {[llength $idle]} { error "[llength $idle] cells drive nothing, such as [lrange $idle 0 4]" }

# Legal places for the new cells alone
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![string match revb_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
global_connect
check_placement

# Added and moved cells against the change order's limit
lassign [count_changes $start_cells] added moved
puts "ECO cells: $added added, $moved moved"
if {$added + $moved > $cell_limit} { error "ECO adds or moves [expr {$added + $moved}] cells, over $cell_limit" }

# Routing of the touched nets
foreach inst [$block getInsts] {
    if {![string match revb_* [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched_nets $net }
    }
}
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental
detailed_route -output_drc $results/6_eco_drc.rpt

for {set round 0} {$round < $route(antenna_rounds)} {incr round} {
    if {[check_antennas -report_file $results/6_eco_antennas.rpt] == 0} break
    repair_antennas $route(antenna_cell)
    detailed_route -output_drc $results/6_eco_drc.rpt
}
check_antennas -report_file $results/6_eco_antennas.rpt

# Fill and final views
filler_placement $finish(fill_cells)
global_connect
check_placement

# Antenna repair may add cells, so the count is taken again.
lassign [count_changes $start_cells] added moved
set counts [open $results/6_eco_cells.txt w]
puts $counts "cells_added $added"
puts $counts "cells_moved $moved"
close $counts
puts "ECO cells after routing: $added added, $moved moved"

save_stage 6_final
save_def 6_final
write_verilog $results/6_final.v

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage 6_final
report_checks -path_delay max -scenes slow -through [get_pins revb_*/X] -group_path_count 8 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $results/6_eco_paths.rpt
report_checks -path_delay min -scenes fast -through [get_pins revb_*/X] -group_path_count 8 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $results/6_eco_paths.rpt
