# Scan: flop swap after the floorplan, chain stitching after the first global placement

source [file join [file dirname [info script]] load.tcl]

proc microns {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    if {$port eq "NULL"} { error "no port $name" }
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Swap
# Each flop is rebuilt from its scan twin under its own name, so that its register name stays.
proc scan_swap_flops {} {
    global scan
    set db [ord::get_db]
    set block [ord::get_db_block]
    array set twin $scan(twins)
    set enable [port_net scan_en]
    set count 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![info exists twin($master)]} continue
        set name [$inst getName]
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} { lappend pins [[$iterm getMTerm] getName] $net }
        }
        set dont_touch [$inst isDoNotTouch]
        set group [$inst getGroup]
        odb::dbInst_destroy $inst
        set new [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
        if {$group ne "NULL"} { $group addInst $new }
        foreach {pin net} $pins { [$new findITerm $pin] connect $net }
        [$new findITerm SCE] connect $enable
        if {$dont_touch} { $new setDoNotTouch 1 }
        incr count
    }
    puts "scan: $count flops swapped"
}

# Clock domain of a register: the port behind its clock pin, through gates and buffers
proc clock_port {iterm} {
    while 1 {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        foreach port [$net getBTerms] { return [$port getName] }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} { set driver $other; break }
        }
        if {$driver eq ""} { return "" }
        set inst [$driver getInst]
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} { lappend inputs $pin }
        }
        set clock [$inst findITerm CLK]
        if {$clock ne "NULL"} {
            set iterm $clock
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
}

proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "scan_q_[$inst getId]"]
        $q connect $net
    }
    return $net
}

# Chain order: up the west half of a strip, down its east half, so both ends sit at the south edge.
proc strip_order {units} {
    set by_x [lsort -integer -index 1 $units]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    concat $west $east
}

# Splits units, sorted by x, into strips of about equal flop count.
proc split_strips {units count} {
    set units [lsort -integer -index 1 $units]
    set total 0
    foreach unit $units { incr total [llength [lindex $unit 0]] }
    set strips {}
    set strip {}
    set done 0
    set index 1
    foreach unit $units {
        lappend strip $unit
        incr done [llength [lindex $unit 0]]
        if {$index < $count && $done >= $total * $index / double($count)} {
            lappend strips $strip
            set strip {}
            incr index
        }
    }
    lappend strips $strip
    return $strips
}

proc scan_stitch_chains {} {
    global scan
    set block [ord::get_db_block]
    set scan_masters [lsort -unique [lmap {plain scan_cell} $scan(twins) { set scan_cell }]]

    # Registers by domain, each synchronizer's first stage tied to its second
    set flops {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] in $scan_masters} { lappend flops $inst }
    }
    array set partner {}
    foreach inst $flops {
        if {![string match *sync_first* [$inst getName]]} continue
        set loads {}
        foreach iterm [[q_net $inst] getITerms] {
            if {[$iterm isInputSignal]} { lappend loads $iterm }
        }
        foreach iterm $loads {
            if {[[$iterm getMTerm] getName] eq "D" && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
                set partner($inst) [$iterm getInst]
            }
        }
        if {![info exists partner($inst)]} { error "synchronizer [$inst getName] has no second stage" }
    }
    set seconds [lmap {first second} [array get partner] { set second }]
    array set domain_units {}
    foreach inst $flops {
        if {$inst in $seconds} continue
        set port [clock_port [$inst findITerm CLK]]
        if {$port eq ""} { error "no clock port behind [$inst getName]" }
        set members [list $inst]
        if {[info exists partner($inst)]} { lappend members $partner($inst) }
        lappend domain_units($port) [list $members {*}[center $inst]]
    }
    if {[lsort [array names domain_units]] ne [lsort {clk clk_reg}]} {
        error "unexpected clock domains: [array names domain_units]"
    }

    # One chain for the register port, the others in strips across the core
    set chains [split_strips $domain_units(clk) [expr {$scan(chains) - 1}]]
    set chains [linsert $chains $scan(register_chain) $domain_units(clk_reg)]

    set index 0
    foreach chain $chains {
        set order {}
        foreach unit [strip_order $chain] { lappend order {*}[lindex $unit 0] }
        set previous [port_net "scan_in\[$index\]"]
        foreach inst $order {
            set pin [$inst findITerm SCD]
            if {[$pin getNet] ne "NULL"} { $pin disconnect }
            $pin connect $previous
            set previous [q_net $inst]
        }
        set port [$block findBTerm "scan_out\[$index\]"]
        set old [$port getNet]
        if {$old ne "NULL"} {
            $port disconnect
            # Synthesis can give the shared tie-low net the name of a scan output. Left so, the
            # written netlist joins it to that port again and the port gets two drivers.
            if {[$old getName] eq [$port getName]} {
                $old rename "scan_out_tie_low"
            }
            if {[llength [$old getBTerms]] == 0} {
                set readers 0
                foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr readers } }
                if {$readers == 0} {
                    foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
                    odb::dbNet_destroy $old
                }
            }
        }
        $port connect $previous
        puts "scan: chain $index of [llength $order] flops"
        incr index
    }
}

# scan_en tree
# The shift enable reaches every scan flop and clock gate, through buffers of at most the fanout limit.
proc build_enable_tree {} {
    global scan
    set root [port_net scan_en]
    set sinks {}
    foreach iterm [$root getITerms] {
        if {![$iterm isInputSignal]} continue
        lappend sinks [list $iterm {*}[center [$iterm getInst]]]
        $iterm disconnect
    }
    lassign [build_buffer_tree $root $sinks $scan(enable_buffer) $scan(enable_fanout) scan_en_tree] count levels

    # Timed placement drops buffers that it did not make unless they are kept.
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match scan_en_tree_* [$inst getName]]} {
            $inst setDoNotTouch 1
            [[$inst findITerm X] getNet] setDoNotTouch 1
        }
    }
    puts "scan: scan_en tree of $count buffers in $levels levels"
}

# Control pins
# Each test control reaches the core through one buffer beside its pin, so that the pin drives a single
# cell input however far its tree spreads. The buffer is firm, since timed placement would otherwise
# pull it towards its loads.
proc buffer_control_pins {} {
    global scan
    set db [ord::get_db]
    set block [ord::get_db_block]
    set placed {}
    foreach {name master_name} $scan(pin_buffers) {
        set port [$block findBTerm $name]
        set master [$db findMaster $master_name]

        # The loads keep their net and the port moves to a new one, since the scan_en tree's buffers
        # are dont_touch by now and cannot be reconnected.
        set buffered [port_net $name]
        $buffered rename ${name}_buffered
        set net [odb::dbNet_create $block $name]
        $port disconnect
        $port connect $net
        set inst [odb::dbInst_create $block $master ${name}_pin_buffer]
        [$inst findITerm A] connect $net
        [$inst findITerm X] connect $buffered

        # Row nearest the pin, on the site grid
        lassign [$port getFirstPinLocation] found pin_x pin_y
        set nearest ""
        foreach row [$block getRows] {
            set box [$row getBBox]
            if {$pin_x < [$box xMin] || $pin_x > [$box xMax]} continue
            if {$nearest eq "" || abs([$box yMin] - $pin_y) < abs([[$nearest getBBox] yMin] - $pin_y)} { set nearest $row }
        }
        lassign [$nearest getOrigin] row_x row_y
        set site [[$nearest getSite] getWidth]
        set x [expr {$row_x + round(($pin_x - [$master getWidth] / 2 - $row_x) / double($site)) * $site}]

        # Pins side by side would put their buffers on top of one another, so a later one steps east
        # past those already placed on its row.
        foreach other $placed {
            set box [$other getBBox]
            if {[$box yMin] != $row_y} continue
            if {$x < [$box xMax] && $x + [$master getWidth] > [$box xMin]} {
                set x [expr {$row_x + int(ceil(([$box xMax] - $row_x) / double($site))) * $site}]
            }
        }
        lappend placed $inst
        $inst setOrient [$nearest getOrient]
        $inst setLocation $x $row_y
        $inst setPlacementStatus FIRM

        $inst setDoNotTouch 1
        $buffered setDoNotTouch 1
        puts "scan: $name buffered by $master_name at [microns $x] [microns $row_y]"
    }
}

switch $::env(SCAN_STEP) {
    swap {
        load_stage 2_1_floorplan
        scan_swap_flops
        save_stage 2_2_scan
    }
    stitch {
        load_stage 3_1_global
        # The scan ports keep their frozen places at the south edge, where each chain's stitching
        # starts and ends.
        scan_stitch_chains
        build_enable_tree
        buffer_control_pins
        save_stage 3_2_stitch
    }
}
