# Reports on the final database for flow/check_routed.py, in one constraint mode a session

source [file join [file dirname [info script]] load.tcl]

set checks $::env(CHECKS)
set mode $::env(CHECK_MODE)
set stage 6_final
file mkdir $checks

read_libraries
read_db $results/$stage.odb
set block [ord::get_db_block]

# Constraints
# Whatever reading the SDC prints is a warning, such as a name that matches nothing, so it goes to a
# report of its own.
set ::clock_tree_built 1
tee -quiet -file $checks/$mode.sdc.txt [list read_sdc $sdc_file]
source $rc_file

# Unconstrained endpoints and clocks
# Input delays are left out: the resets are bounded by set_max_delay and have none.
tee -quiet -file $checks/$mode.setup.txt {
    check_setup -verbose -unconstrained_endpoints -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
}

# Inputs that no cell reads (reg_addr[1:0]) end no path, and the timer lists them as unconstrained
set unread [open $checks/$mode.unread.txt w]
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} { puts $unread [$bterm getName] }
}
close $unread

# Parasitics of the routed wires
# The SPEF is only a way into the timer, so it is dropped once read.
set spef $checks/$mode.spef
set report [open $checks/$mode.timing.txt w]
define_process_corner -ext_model_index 0 X
if {[catch {extract_parasitics -ext_model_file $rcx_rules} message]} {
    puts $report "extraction fail [lindex [split $message \n] 0]"
} else {
    write_spef $spef
    read_spef $spef
    file delete $spef
    puts $report "extraction pass"
    tee -quiet -file $checks/$mode.parasitics.txt {report_parasitic_annotation -report_unannotated}

    # Worst slack of each check at each corner
    foreach corner $corners {
        foreach {check side} {setup max hold min} {
            puts $report [format "slack %s %s %.4f" $check $corner [worst_slack -$side -scene $corner]]
        }
    }
    report_checks -path_delay max -slack_max 0 -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -digits 3 > $checks/$mode.violators.txt
    report_checks -path_delay min -slack_max 0 -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded -digits 3 >> $checks/$mode.violators.txt
}
close $report

# The layout does not depend on the mode, so only the functional session checks it.
if {$mode ne "func"} exit
set report [open $checks/layout.txt w]

# Placement
if {[catch {check_placement -verbose -report_file_name $checks/placement.rpt} message]} {
    puts $report "placement fail [lindex [split $message \n] 0]"
} else {
    puts $report "placement pass"
}

# Macros inside the core, on the manufacturing grid and the rows' sites, apart from each other
set tech [ord::get_db_tech]
set manufacturing_grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
puts $report "macros [llength $macros]"
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    set x [$box xMin]
    set y [$box yMin]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        puts $report "macro_fault $name status [$inst getPlacementStatus]"
    }
    if {$x < [$core xMin] || $y < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts $report "macro_fault $name outside the core"
    }
    if {$x % $manufacturing_grid || $y % $manufacturing_grid} {
        puts $report "macro_fault $name off the manufacturing grid at $x $y"
    }
    if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
        puts $report "macro_fault $name off the site grid at $x $y"
    }
}
foreach first $macros {
    set a [$first getBBox]
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set b [$second getBBox]
        if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
            puts $report "macro_fault [$first getName] overlaps [$second getName]"
        }
    }
}

# Supply pins on supply nets, and each supply net in one piece
set supply_pins 0
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        incr supply_pins
        if {[$iterm getNet] eq "NULL"} {
            incr unconnected
            puts $report "supply_unconnected [$inst getName] [[$iterm getMTerm] getName]"
        }
    }
}
puts $report "supply_pins $supply_pins"
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName] -error_file $checks/grid_[$net getName].rpt} message]} {
        puts $report "power_grid [$net getName] fail [lindex [split $message \n] 0]"
    } else {
        puts $report "power_grid [$net getName] pass"
    }
}

# Every net of two or more pins has wires
set signal_nets 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    incr signal_nets
    if {[$net getWire] eq "NULL"} {
        puts $report "unrouted [$net getName]"
    }
}
puts $report "signal_nets $signal_nets"
close $report
