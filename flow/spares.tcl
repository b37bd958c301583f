# Spare cells, placed after timing-driven placement and fixed

source [file join [file dirname [info script]] load.tcl]

load_stage 3_3_timing
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]

# Free room of the rows
# Each row height (y) keeps its free stretches [x0 x1) in database units: the rows as cut around the
# macros, less any placement blockage (the write-back strips stay general room) and any fixed cell.
set levels [dict create]
set site_width 0
set site_x0 ""
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site [$row getSite]
    set site_width [$site getWidth]
    set height [$site getHeight]
    set x1 [expr {$x + [$row getSiteCount] * $site_width}]
    if {$site_x0 eq "" || $x < $site_x0} { set site_x0 $x }
    dict lappend levels $y [list $x $x1]
    set orient($y) [$row getOrient]
}
set row_height $height

# free stretches of one level less the box [bx0 bx1)
proc cut_stretches {stretches bx0 bx1} {
    set left {}
    foreach stretch $stretches {
        lassign $stretch a b
        if {$bx1 <= $a || $bx0 >= $b} {
            lappend left $stretch
            continue
        }
        if {$bx0 > $a} { lappend left [list $a $bx0] }
        if {$bx1 < $b} { lappend left [list $bx1 $b] }
    }
    return $left
}

proc cut_box {bx0 by0 bx1 by1} {
    global levels row_height
    dict for {y stretches} $levels {
        if {$y + $row_height <= $by0 || $y >= $by1} continue
        dict set levels $y [cut_stretches $stretches $bx0 $bx1]
    }
}

foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    cut_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIXED LOCKED FIRM COVER}} continue
    set box [$inst getBBox]
    cut_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
set ys [lsort -integer [dict keys $levels]]

# fits(x, i, width, count): whether [x, x + width) is free on the levels i to i + count - 1, which
# must stand one row height apart
proc fits {x i width count} {
    global levels ys row_height
    if {$i < 0 || $i + $count > [llength $ys]} { return 0 }
    for {set k 0} {$k < $count} {incr k} {
        set y [lindex $ys [expr {$i + $k}]]
        if {$k > 0 && $y - [lindex $ys [expr {$i + $k - 1}]] != $row_height} { return 0 }
        set inside 0
        foreach stretch [dict get $levels $y] {
            if {$x >= [lindex $stretch 0] && $x + $width <= [lindex $stretch 1]} {
                set inside 1
                break
            }
        }
        if {!$inside} { return 0 }
    }
    return 1
}

# The nearest box of count rows and the given width to (cx, cy) within the radius, as {x i}, or {}
proc nearest_box {cx cy width count radius} {
    global ys row_height site_width site_x0
    set best {}
    set best_distance ""
    set x_steps [expr {int($radius / $site_width)}]
    set left [expr {$cx - $width / 2}]
    set left [expr {$site_x0 + round(double($left - $site_x0) / $site_width) * $site_width}]
    for {set i 0} {$i < [llength $ys]} {incr i} {
        set y [lindex $ys $i]
        set dy [expr {$y + $count * $row_height / 2 - $cy}]
        if {abs($dy) > $radius} continue
        if {$best_distance ne "" && abs($dy) >= $best_distance} continue
        # Along the row, outward from the centre, in steps of one site
        for {set step 0} {$step <= $x_steps} {incr step} {
            set dx [expr {$step * $site_width}]
            if {$best_distance ne "" && hypot($dx, $dy) >= $best_distance} break
            foreach x [list [expr {$left - $dx}] [expr {$left + $dx}]] {
                if {[fits $x $i $width $count]} {
                    set best [list $x $i]
                    set best_distance [expr {hypot($dx, $dy)}]
                    break
                }
            }
        }
    }
    return $best
}

# Cells of a group, in the order they are packed: each tie cell before the inputs it drives, at most
# tie_limit inputs a tie net, and every input of a cell on one tie net.
proc group_cells {prefix mix} {
    global spares db
    set masters [dict create {*}$spares(kinds)]
    set cells {}
    set chunk {}
    set chunk_inputs 0
    set chunks {}
    set serial 0
    foreach {kind count} $mix {
        set master [$db findMaster [dict get $masters $kind]]
        if {$master eq "NULL"} { error "spare kind $kind: no master [dict get $masters $kind]" }
        set inputs 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
        }
        for {set n 0} {$n < $count} {incr n} {
            if {$chunk_inputs + $inputs > $spares(tie_limit)} {
                lappend chunks $chunk
                set chunk {}
                set chunk_inputs 0
            }
            lappend chunk [list ${prefix}${kind}_$serial $master]
            incr chunk_inputs $inputs
            incr serial
        }
    }
    if {[llength $chunk]} { lappend chunks $chunk }
    set tie [$db findMaster $spares(tie_cell)]
    set order {}
    set index 0
    foreach chunk $chunks {
        lappend order [list ${prefix}tie_$index $tie $index]
        foreach cell $chunk { lappend order [list {*}$cell $index] }
        incr index
    }
    return $order
}

# Places a group of cells {name master tie} as near (cx, cy) as the rows allow, within the radius;
# returns the number of cells placed, or 0 where no room was found.
proc place_group {cells cx cy radius} {
    global levels ys row_height site_width block spares
    set length 0
    foreach cell $cells { incr length [[lindex $cell 1] getWidth] }
    set area [expr {double($length) * $row_height}]
    set count [expr {max(1, int(round(sqrt($area) / $row_height)))}]
    set width [expr {int(ceil(double($length) / $count / $site_width)) * $site_width}]
    # Cells do not split across rows, so the box widens until they are packed.
    while 1 {
        set rows {}
        set row {}
        set used 0
        foreach cell $cells {
            set w [[lindex $cell 1] getWidth]
            if {$used + $w > $width} {
                lappend rows $row
                set row {}
                set used 0
            }
            lappend row $cell
            incr used $w
        }
        lappend rows $row
        if {[llength $rows] <= $count} break
        incr width $site_width
    }
    set box [nearest_box $cx $cy $width $count $radius]
    if {![llength $box]} { return 0 }
    lassign $box x i

    # Instances, their places and the tie nets
    set ties [dict create]
    set created {}
    set placed 0
    foreach row $rows {
        set y [lindex $ys $i]
        set at $x
        foreach cell $row {
            lassign $cell name master tie
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $::orient($y)
            $inst setLocation $at $y
            # FIRM is the database's fixed status, which DEF writes as FIXED
            $inst setPlacementStatus FIRM
            lappend created $inst
            if {[$master getName] eq $spares(tie_cell)} {
                set net [odb::dbNet_create $block ${name}_net]
                [$inst findITerm $spares(tie_pin)] connect $net
                dict set ties $tie $net
            } else {
                foreach mterm [$master getMTerms] {
                    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                    [$inst findITerm [$mterm getName]] connect [dict get $ties $tie]
                }
            }
            incr at [$master getWidth]
            incr placed
        }
        dict set levels $y [cut_stretches [dict get $levels $y] $x [expr {$x + $width}]]
        incr i
    }
    # Kept from repair, resizing and buffering; a cell so marked can't be connected afterwards, so the
    # mark comes last.
    foreach inst $created { $inst setDoNotTouch 1 }
    dict for {tie net} $ties { $net setDoNotTouch 1 }
    return $placed
}

# Write-back groups
# Each lane's group is centred on the median place of its write-back registers, as timing-driven
# placement left them.
set places [dict create]
set register_pattern [join $spares(writeback_registers) |]
foreach inst [$block getInsts] {
    # Odb keeps the escapes of the bus brackets, which go before the name is matched.
    set name [string map {\\ ""} [$inst getName]]
    if {![regexp "^gen_lane\\\[(\\d+)\\\]\\.u_lane\\.u_writeback\\.($register_pattern)(\\\[\\d+\\\])?(\\\$|\$)" $name -> lane]} continue
    if {![string match *df* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    dict lappend places $lane [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
if {[dict size $places] != $::env(LANES)} {
    error "write-back registers found in [dict size $places] lanes, $::env(LANES) expected"
}

proc median {values} {
    set sorted [lsort -integer $values]
    lindex $sorted [expr {[llength $sorted] / 2}]
}

set report [open $results/3_3_spares.txt w]
set total 0
foreach lane [lsort -integer [dict keys $places]] {
    set registers [dict get $places $lane]
    set expected [expr {2 * 16 + 1}]
    if {[llength $registers] != $expected} {
        error "lane $lane: [llength $registers] write-back registers, $expected expected"
    }
    set cx [median [lmap p $registers { lindex $p 0 }]]
    set cy [median [lmap p $registers { lindex $p 1 }]]
    set cells [group_cells "$spares(prefix)lane${lane}_" $spares(writeback_mix)]
    set placed [place_group $cells $cx $cy [expr {round(300.0 * $dbu)}]]
    if {$placed == 0} { error "lane $lane: no room for the write-back group within 300 um of its registers" }
    set first [$block findInst [lindex [lindex $cells 0] 0]]
    lassign [$first getLocation] gx gy
    puts $report [format "lane %d write-back group: %d cells, registers' median %.1f %.1f um, group from %.1f %.1f um" \
        $lane $placed [expr {double($cx) / $dbu}] [expr {double($cy) / $dbu}] [expr {double($gx) / $dbu}] [expr {double($gy) / $dbu}]]
    incr total $placed
}

# Reserve
# A group at each point of a square grid of the set pitch over the core, where the rows have room
# within a third of the pitch; points over macros and their halos get none.
set core [$block getCoreArea]
set pitch [expr {round($spares(reserve_pitch) * $dbu)}]
set groups 0
set skipped 0
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        set cells [group_cells "$spares(prefix)reserve${groups}_" $spares(reserve_mix)]
        set placed [place_group $cells $x $y [expr {$pitch / 3}]]
        if {$placed == 0} {
            incr skipped
            continue
        }
        incr groups
        incr total $placed
    }
}
puts $report "reserve: $groups groups at a pitch of $spares(reserve_pitch) um, $skipped grid points without room"
puts $report "spare cells with their ties: $total"
close $report
puts "spares: [exec cat $results/3_3_spares.txt]"

global_connect
save_stage 3_3_spares
