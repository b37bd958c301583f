# No buffer, delay cell or inverter may drive nothing, except an unused spare: a cell whose name has
# the spares' prefix and whose every input is still on a spare tie net (flow/settings.tcl).

proc tied_off {inst prefix} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} { return 0 }
        set tied 0
        foreach other [$net getITerms] {
            set driver [$other getInst]
            if {[$other isOutputSignal] && [[$driver getMaster] getName] eq $::spares(tie_cell)
                    && [string match ${prefix}* [$driver getName]]} { set tied 1 }
        }
        if {!$tied} { return 0 }
    }
    return 1
}

# idle_cells(prefix): names of the cells that break the rule
proc idle_cells {prefix} {
    set idle {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} continue
        if {[string match ${prefix}* [$inst getName]] && [tied_off $inst $prefix]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ([llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0)} {
                lappend idle [$inst getName]
            }
        }
    }
    return $idle
}

# check_idle_cells(prefix): stops with the count and a few names if any cell breaks the rule
proc check_idle_cells {prefix} {
    set idle [idle_cells $prefix]
    if {[llength $idle]} { error "[llength $idle] cells drive nothing, such as [lrange $idle 0 4]" }
}
