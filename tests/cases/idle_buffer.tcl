# The ECO's rule that no buffer, delay cell or inverter drives nothing, on the base revision's final
# database: it must pass with the unused spares, which it exempts, and fail once one buffer that is
# not a spare has its output taken off its net, and once a spare buffer is used and left driving
# nothing. Prints IDLE PASS or IDLE FAIL.

source [file join [file dirname [info script]] .. .. flow load.tcl]
source [file join [file dirname [info script]] .. .. flow idle_cells.tcl]

read_db $::env(RESULTS)/6_final.odb
set block [ord::get_db_block]

set exempt 0
foreach inst [$block getInsts] {
    if {[string match $spares(prefix)* [$inst getName]] && [regexp {^sg13g2_(buf|dlygate|inv)} [[$inst getMaster] getName]]} {
        incr exempt
    }
}
set idle [idle_cells $spares(prefix)]
if {$exempt == 0 || [llength $idle]} {
    puts "IDLE FAIL: $exempt spare buffers, delay cells and inverters; idle before the fault: [lrange $idle 0 4]"
    exit 1
}

# The fault: one buffer that is not a spare, its output taken off its net
set victim ""
foreach inst [$block getInsts] {
    if {[string match $spares(prefix)* [$inst getName]] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
    set output [$inst findITerm X]
    if {[$output getNet] eq "NULL" || [[$output getNet] isDoNotTouch]} continue
    set victim $inst
    break
}
if {$victim eq ""} {
    puts "IDLE FAIL: no buffer to break"
    exit 1
}
$victim setDoNotTouch 0
foreach iterm [$victim getITerms] {
    if {[$iterm isOutputSignal]} { $iterm disconnect }
}
if {![catch {check_idle_cells $spares(prefix)} message]} {
    puts "IDLE FAIL: [$victim getName], driving nothing, passed the rule"
    exit 1
}

# A spare buffer taken off its tie net, as the change takes one, and left driving nothing
set spare ""
foreach inst [$block getInsts] {
    if {[string match $spares(prefix)* [$inst getName]] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        set spare $inst
        break
    }
}
$spare setDoNotTouch 0
set input [$spare findITerm A]
[$input getNet] setDoNotTouch 0
$input disconnect
$input connect [[$victim findITerm A] getNet]
set idle [idle_cells $spares(prefix)]
if {[lsearch -exact $idle [$spare getName]] < 0} {
    puts "IDLE FAIL: [$spare getName], a used spare driving nothing, passed the rule"
    exit 1
}
puts "rule with $exempt unused spares exempted: none idle; with [$victim getName] cut off: $message;\
    a used spare driving nothing is caught too"
puts "IDLE PASS"
