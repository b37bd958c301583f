# Rev B in metal on the base revision's final database: each lane's iterate gated with wb_active

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] idle_cells.tcl]

# The ECO runs beside other work, so it takes make's THREADS and not the flow's own count.
set_thread_count $::env(THREADS)

read_libraries
read_db $::env(ECO_BASE)/6_final.odb
set ::clock_tree_built 1
read_constraints
routing_setup

set block [ord::get_db_block]
set db [ord::get_db]
set enable_fanout 8
set dbu [$block getDefUnits]

# Start state of every cell, fill included: master, place and orientation
proc cell_states {} {
    set states [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $states
}

# Cells added, removed, moved and resized since the start
proc count_changes {start} {
    set now [cell_states]
    set added 0
    set removed 0
    set moved 0
    set resized 0
    dict for {name state} $now {
        if {![dict exists $start $name]} {
            incr added
            continue
        }
        set was [dict get $start $name]
        if {[lindex $state 0] ne [lindex $was 0]} { incr resized }
        if {[lrange $state 1 end] ne [lrange $was 1 end]} { incr moved }
    }
    dict for {name state} $start {
        if {![dict exists $now $name]} { incr removed }
    }
    list $added $removed $moved $resized
}

# Stops if any cell was added, removed, moved or resized
proc hold_cells {start when} {
    lassign [count_changes $start] added removed moved resized
    puts "ECO cells $when: $added added, $removed removed, $moved moved, $resized resized"
    if {$added + $removed + $moved + $resized} {
        error "ECO $when: $added cells added, $removed removed, $moved moved and $resized resized, where none may be"
    }
    list $added $removed $moved $resized
}

set start_cells [cell_states]

# Unused spares by kind
# A spare is unused while every signal input is on a tie net of a spare tie cell and its output is
# free. Each entry is {inst x y}, x and y at the cell's centre.
set spare_kind [dict create]
foreach {kind master} $spares(kinds) { dict set spare_kind $master $kind }
set pool [dict create]
foreach {kind master} $spares(kinds) { dict set pool $kind {} }
proc is_tie_net {net} {
    global spares
    if {$net eq "NULL"} { return 0 }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] getName] eq $spares(tie_cell)
                && [string match $spares(prefix)* [[$iterm getInst] getName]]} { return 1 }
    }
    return 0
}
foreach inst [$block getInsts] {
    if {![string match $spares(prefix)* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $spare_kind $master]} continue
    set unused 1
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set unused 0 }
        if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} { set unused 0 }
    }
    if {!$unused} continue
    set box [$inst getBBox]
    dict lappend pool [dict get $spare_kind $master] \
        [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set pool_start [dict create]
dict for {kind spares_left} $pool {
    if {![llength $spares_left]} { error "no unused spare $kind in the base revision" }
    dict set pool_start $kind [llength $spares_left]
}

# take_spare(kind, x, y): the nearest unused spare of the kind, with its inputs taken off their tie
# nets. A tie net left without a load stays on its tie cell: sign-off counts a cell left with no
# connection at all as a removed cell (8 at two lanes in the first trial, where such nets were
# deleted), and rev B removes none. A tie net with its driver and no load passes sign-off's
# structure check.
set touched_nets {}
set emptied_ties 0
set used_spares {}
proc take_spare {kind x y} {
    global pool touched_nets used_spares
    set best -1
    set best_distance 0
    set index 0
    foreach entry [dict get $pool $kind] {
        lassign $entry inst sx sy
        set distance [expr {hypot($sx - $x, $sy - $y)}]
        if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    if {$best < 0} { error "no unused spare $kind is left; the base revision's mix must change" }
    set inst [lindex [dict get $pool $kind] $best 0]
    dict set pool $kind [lreplace [dict get $pool $kind] $best $best]
    $inst setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        $net setDoNotTouch 0
        $iterm disconnect
        set loads 0
        foreach other [$net getITerms] {
            if {![$other isOutputSignal]} { incr loads }
        }
        if {$loads == 0} { incr ::emptied_ties }
        lappend touched_nets $net
    }
    lappend used_spares [list $inst $kind $best_distance]
    return $inst
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# spare_tree(sinks, limit, prefix): a tree of spare buffers to the sinks {iterm x y}, each buffer the
# spare nearest the centre of its group; returns the buffers used and the top level's sinks, which
# are left for the caller to connect.
proc spare_tree {sinks limit prefix} {
    set block [ord::get_db_block]
    set used 0
    set level 0
    while {[llength $sinks] > $limit} {
        set next {}
        foreach group [split_groups $sinks $limit] {
            lassign [middle $group] x y
            set buffer [take_spare buf $x $y]
            set net [odb::dbNet_create $block "${prefix}_${level}_$used"]
            [$buffer findITerm X] connect $net
            foreach sink $group { [lindex $sink 0] connect $net }
            lassign [centre $buffer] bx by
            lappend next [list [$buffer findITerm A] $bx $by]
            incr used
        }
        set sinks $next
        incr level
    }
    list $used $sinks
}

# middle(sinks): the mean place of the sinks {iterm x y}
proc middle {sinks} {
    set x 0
    set y 0
    foreach sink $sinks {
        set x [expr {$x + [lindex $sink 1]}]
        set y [expr {$y + [lindex $sink 2]}]
    }
    list [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
}

# spare_repeaters(net, x0, y0, x1, y1, prefix): where the leg from (x0, y0) to (x1, y1) is longer than
# the set spacing, the spare buffers nearest even steps along it carry the net; returns the net at
# the far end and the buffers used.
proc spare_repeaters {net x0 y0 x1 y1 prefix} {
    global eco dbu
    set block [ord::get_db_block]
    set count [expr {int(hypot($x1 - $x0, $y1 - $y0) / ($eco(repeater_spacing) * $dbu))}]
    for {set k 1} {$k <= $count} {incr k} {
        set f [expr {double($k) / ($count + 1)}]
        set buffer [take_spare buf [expr {round($x0 + $f * ($x1 - $x0))}] [expr {round($y0 + $f * ($y1 - $y0))}]]
        set next [odb::dbNet_create $block "${prefix}_$k"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $next
        lappend ::touched_nets $net
        set net $next
    }
    list $net $count
}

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

        set register [$driver getInst]
        lassign [centre $register] x y
        set gate [take_spare and2 $x $y]
        set gated_net [odb::dbNet_create $block revb_lane${lane}_iterate_${part}_${bit}]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $gated_net
        }
        [$gate findITerm A] connect $net
        [$gate findITerm X] connect $gated_net
        lassign [centre $gate] gx gy
        lappend enable_sinks [list [$gate findITerm B] $gx $gy]
        lappend touched_nets $net $gated_net

        set count 0
        foreach found $deep_scan {
            lassign $found scan_pin inverted
            set name revb_lane${lane}_scan_${part}_${bit}_$count
            lassign [centre [$scan_pin getInst]] sx sy
            set cell [take_spare [expr {$inverted ? "inv" : "dly"}] $sx $sy]
            set cell_net [odb::dbNet_create $block ${name}_net]
            lappend touched_nets [$scan_pin getNet] $cell_net
            $scan_pin disconnect
            $scan_pin connect $cell_net
            [$cell findITerm A] connect $net
            [$cell findITerm [expr {$inverted ? "Y" : "X"}]] connect $cell_net
            incr count
        }
    }

    # wb_active fans out to 32 gates, so it gets a tree of spare buffers within the fanout limit. The
    # register keeps the loads it already has, which can leave no room for the tree's first level, so
    # the tree hangs from the spare buffer nearest the register and adds a single load to it.
    set enable_driver ""
    foreach iterm [$enable_net getITerms] {
        if {[$iterm isOutputSignal]} { set enable_driver $iterm }
    }
    if {$enable_driver eq ""} { error "[$enable_net getName] has no driver" }
    lassign [centre [$enable_driver getInst]] x y
    set root [take_spare buf $x $y]
    set root_net [odb::dbNet_create $block revb_lane${lane}_active_root_net]
    [$root findITerm A] connect $enable_net
    [$root findITerm X] connect $root_net
    lassign [spare_tree $enable_sinks $enable_fanout revb_lane${lane}_active] buffers top
    # A long leg from the root to the tree gets repeaters, so that no size-1 or size-2 spare drives it
    # alone against the slew limit.
    lassign [centre $root] rx ry
    lassign [middle $top] tx ty
    lassign [spare_repeaters $root_net $rx $ry $tx $ty revb_lane${lane}_active_leg] far repeaters
    foreach sink $top { [lindex $sink 0] connect $far }
    lappend touched_nets $enable_net $root_net $far
    puts "lane $lane: [llength $nets] iterate bits gated by [$enable_net getName],\
        [expr {$buffers + $repeaters + 1}] spare buffers ($repeaters repeaters)"
}

# No buffer, delay cell or inverter may be left driving nothing; unused spares stand so by design.
check_idle_cells $spares(prefix)
hold_cells $start_cells "after the edits"

# Routing of the touched nets
# The used spares' nets and every net that lost or gained a pin lose their wires and are routed anew,
# in metal only. The router's own antenna cure may add repeaters, so its options (ECO_ROUTE_OPTIONS,
# from the tool settings) keep it to metal bridges.
foreach entry $used_spares {
    foreach iterm [[lindex $entry 0] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend touched_nets $net }
    }
}
proc reroute {nets} {
    foreach net [lsort -unique $nets] {
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    }
}
reroute $touched_nets
global_route -end_incremental
detailed_route {*}$::env(ECO_ROUTE_OPTIONS) -output_drc $results/6_eco_drc.rpt
hold_cells $start_cells "after routing"

# Antennas that bridges leave get the nearest unused spare diode at the gate that breaks the rule,
# and the net is routed again; a cell added by any step stops the script.
proc antenna_nets {nets} {
    set found {}
    foreach net [lsort -unique $nets] {
        if {[check_antennas -net [$net getName]] > 0} { lappend found $net }
    }
    return $found
}
set diodes 0
for {set round 0} {$round < $route(antenna_rounds)} {incr round} {
    set violating [antenna_nets $touched_nets]
    if {![llength $violating]} break
    global_route -start_incremental
    foreach net $violating {
        set sink ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set sink [$iterm getInst] }
        }
        lassign [centre $sink] x y
        set diode [take_spare diode $x $y]
        [$diode findITerm A] connect $net
        incr diodes
    }
    reroute $violating
    global_route -end_incremental
    detailed_route {*}$::env(ECO_ROUTE_OPTIONS) -output_drc $results/6_eco_drc.rpt
    hold_cells $start_cells "after antenna round [expr {$round + 1}]"
}
set left [check_antennas -report_file $results/6_eco_antennas.rpt]
puts "ECO antennas: $diodes spare diodes connected, $left violations left"
if {$left > 0} { error "$left antenna violations are left after $route(antenna_rounds) rounds of spare diodes" }

# Spares used, by kind, and cell counts for the run record
global_connect
lassign [hold_cells $start_cells "at the end"] added removed moved resized
set counts [open $results/6_eco_cells.txt w]
puts $counts "cells_added $added"
puts $counts "cells_removed $removed"
puts $counts "cells_moved $moved"
puts $counts "cells_resized $resized"
set used_kinds [dict create]
foreach entry $used_spares { dict incr used_kinds [lindex $entry 1] }
dict for {kind count} $pool_start {
    set taken [expr {[dict exists $used_kinds $kind] ? [dict get $used_kinds $kind] : 0}]
    puts $counts "spares_used $kind $taken of $count"
}
puts $counts "tie_nets_emptied $emptied_ties"
close $counts
puts "ECO spares used: $used_kinds; $emptied_ties tie nets left without a load"

save_stage 6_final
save_def 6_final
write_verilog $results/6_final.v

extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage 6_final
# Write-back paths through the used spares: setup at the slow corner, hold at the fast one
set used_outputs {}
foreach entry $used_spares {
    set inst [lindex $entry 0]
    if {[lindex $entry 1] eq "diode"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { lappend used_outputs [$inst getName]/[[$iterm getMTerm] getName] }
    }
}
report_checks -path_delay max -scenes slow -through [get_pins $used_outputs] -group_path_count 40 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 > $results/6_eco_paths.rpt
report_checks -path_delay min -scenes fast -through [get_pins $used_outputs] -group_path_count 40 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 3 >> $results/6_eco_paths.rpt
