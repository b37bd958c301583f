# Broken copy of the final database, which the routed-design check must reject

source [file join [file dirname [info script]] .. .. flow load.tcl]

set broken $::env(BROKEN)
file mkdir $broken
read_libraries
read_db $results/6_final.odb
set block [ord::get_db_block]
set db [ord::get_db]

# Net without wires
set net [[$block findBTerm fe_ready] getNet]
odb::dbWire_destroy [$net getWire]
puts "unrouted: [$net getName]"

# Supply pin left open
set driver [lindex [$net getITerms] 0]
set inst [$driver getInst]
foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "GROUND"} { $iterm disconnect }
}
puts "open ground pin: [$inst getName]"

# Macro on top of another, off the grid
foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock]} break
}
set macro [odb::dbInst_create $block [$other getMaster] broken_macro]
lassign [$other getLocation] x y
$macro setLocation [expr {$x + 1001}] [expr {$y + 1}]
$macro setPlacementStatus FIRM
puts "macro over [$other getName]"

# Cell on top of another, whose pins short to the wires there
lassign [$inst getLocation] x y
set cell [odb::dbInst_create $block [$inst getMaster] broken_cell]
$cell setLocation $x $y
$cell setOrient [$inst getOrient]
$cell setPlacementStatus PLACED
puts "cell over [$inst getName]"

drt::check_drc -output_file $broken/5_2_route_drc.rpt
write_db $broken/6_final.odb
