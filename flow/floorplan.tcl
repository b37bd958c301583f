# Floorplan: outline, rows, tracks, macros, pins

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_lef $tech_lef
read_lef $cell_lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_verilog $results/synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDefUnits]
proc microns {value} { expr {$value / double([[ord::get_db_block] getDefUnits])} }
proc snap {value step} { expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0} }

# Macros by role
# Lanes are told apart by the index in their instance names, banks by name order within a lane.
set response {}
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
    set master [[$inst getMaster] getName]
    set name [$inst getName]
    if {$master eq $response_macro} {
        lappend response $inst
    } elseif {$master in [list $bank_macro $store_macro]} {
        if {![regexp {lane[^0-9]*([0-9]+)} $name -> lane]} {
            error "no lane index in macro $name"
        }
        lappend lane_macros($lane,$master) $inst
    }
}
set lanes [lsort -integer [lsort -unique [lmap key [array names lane_macros] { lindex [split $key ,] 0 }]]]
if {[llength $response] != 2} { error "expected two response macros, found [llength $response]" }
foreach lane $lanes {
    if {[llength $lane_macros($lane,$bank_macro)] != 2 || [llength $lane_macros($lane,$store_macro)] != 1} {
        error "lane $lane needs two banks and one store"
    }
}
puts "lanes: $lanes"

proc master_size {name} {
    set master [[ord::get_db] findMaster $name]
    list [microns [$master getWidth]] [microns [$master getHeight]]
}
lassign [master_size $response_macro] response_w response_h
lassign [master_size $bank_macro] bank_w bank_h
lassign [master_size $store_macro] store_w store_h
set halo $floorplan(halo)

# Core size
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set w [microns [$master getWidth]]
    set h [microns [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + ($w + 2 * $halo) * ($h + 2 * $halo)}]
    } else {
        set cell_area [expr {$cell_area + $w * $h}]
    }
}
set core_area [expr {$cell_area / $floorplan(utilization) + $macro_area}]
set core_w [expr {sqrt($core_area * $floorplan(aspect))}]

# The two banks of a lane stand side by side in each half beside the spine.
set half_min [expr {2 * $bank_w + $floorplan(bank_gap) + $floorplan(outer_gap) + $halo}]
set width_min [expr {2 * $half_min + $floorplan(spine)}]
if {$core_w < $width_min} {
    puts "core width [format %.1f $core_w] is below the macro rows' [format %.1f $width_min]"
    set core_w $width_min
}
set core_w [snap $core_w [expr {2 * $floorplan(site_width)}]]
set core_h [snap [expr {$core_w / $floorplan(aspect)}] $floorplan(row_height)]

# Bands from north to south
# The free height is divided so that the north band and the lane bands fill alike: each gets room in
# proportion to the registers it holds, which track the logic about them. The spine counts with the
# bands it crosses.
set lower [expr {[llength [lsearch -all -inline -integer -regexp $lanes {^[23]$}]] > 0}]
set lane_bands [expr {$lower ? 2 : 1}]
set lane_registers 0
set other_registers 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential]} continue
    if {[regexp {lane[^0-9]*[0-9]+} [$inst getName]]} { incr lane_registers } else { incr other_registers }
}
set band_height [expr {$core_h - $floorplan(south_band) - ($lower ? $floorplan(corridor) : 0)}]
set north_macros [expr {2 * ($response_w + 2 * $halo) * ($response_h + 2 * $halo)}]
set lane_macros_area [expr {(2 * ($bank_w + 2 * $halo) * ($bank_h + 2 * $halo)) + ($store_w + 2 * $halo) * ($store_h + 2 * $halo)}]
set free_area [expr {$core_w * $band_height - $north_macros - 2 * $lane_bands * $lane_macros_area}]
set per_register [expr {$free_area / ($lane_registers + $other_registers)}]
set north_height [expr {($per_register * $other_registers + $north_macros) / $core_w}]
set lane_height [expr {($band_height - $north_height) / $lane_bands}]
set north_channel [expr {$north_height - $response_h}]
set lane_channel [expr {$lane_height - $bank_h - $store_h}]
puts [format "registers: %d in lanes, %d elsewhere; north channel %.1f um, lane channel %.1f um" \
    $lane_registers $other_registers $north_channel $lane_channel]
if {$north_channel < 2 * $halo + 40 || $lane_channel < 2 * $halo + 40} { error "a channel is too low" }

set margin_x $floorplan(margin_x)
set margin_y $floorplan(margin_y)
initialize_floorplan -site CoreSite \
    -rows [expr {round($core_h / $floorplan(row_height))}] \
    -sites [expr {round($core_w / $floorplan(site_width))}] \
    -core_space [list $margin_y $margin_y $margin_x $margin_x]
set die [$block getDieArea]
set die_w [microns [$die dx]]
set die_h [microns [$die dy]]
set core [$block getCoreArea]
set core_w [microns [$core dx]]
set core_h [microns [$core dy]]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, aspect %.3f" $die_w $die_h $core_w $core_h [expr {$die_w / $die_h}]]

# Tracks
foreach layer $tracks(layers) {
    make_tracks $layer -x_pitch $tracks(x_pitch) -y_pitch $tracks(y_pitch) -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
align_tracks

# Macro placement
# A macro that stands against a boundary on its west side is snapped east, so that it stays out of
# the spine.
proc put_macro {inst x y orient {west_bound 0}} {
    global margin_x margin_y floorplan
    set step $floorplan(site_width)
    if {$west_bound} {
        set x [expr {$margin_x + ceil(($x - $margin_x) / $step - 1e-6) * $step}]
    } else {
        set x [expr {$margin_x + [snap [expr {$x - $margin_x}] $step]}]
    }
    set y [expr {$margin_y + [snap [expr {$y - $margin_y}] $floorplan(row_height)]}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
}
set left $margin_x
set bottom $margin_y
set right [expr {$margin_x + $core_w}]
set middle [expr {$margin_x + $core_w / 2}]
set spine_w [expr {$middle - $floorplan(spine) / 2}]
set spine_e [expr {$middle + $floorplan(spine) / 2}]
set top [expr {$margin_y + $core_h}]

# Response buffer at the north edge, pins south, the link between them in the spine
put_macro [lindex $response 0] [expr {$spine_w - $response_w}] [expr {$top - $response_h}] R0
put_macro [lindex $response 1] $spine_e [expr {$top - $response_h}] R0 1

# Lanes: banks at the top of their band with pins south, the store at the bottom mirrored with pins north
set band_top [expr {$top - $response_h - $north_channel}]
set store_edges {}
foreach lane $lanes {
    set band [expr {$lane / 2}]
    set east [expr {$lane % 2}]
    set y_top [expr {$band_top - $band * ($bank_h + $lane_channel + $store_h + $floorplan(corridor))}]
    set banks $lane_macros($lane,$bank_macro)
    set store [lindex $lane_macros($lane,$store_macro) 0]
    set outer $floorplan(outer_gap)
    if {$east} {
        put_macro [lindex $banks 0] [expr {$right - $outer - 2 * $bank_w - $floorplan(bank_gap)}] [expr {$y_top - $bank_h}] R0
        put_macro [lindex $banks 1] [expr {$right - $outer - $bank_w}] [expr {$y_top - $bank_h}] R0
        set store_x [expr {$right - $store_w}]
    } else {
        put_macro [lindex $banks 0] [expr {$left + $outer + $bank_w + $floorplan(bank_gap)}] [expr {$y_top - $bank_h}] R0 1
        put_macro [lindex $banks 1] [expr {$left + $outer}] [expr {$y_top - $bank_h}] R0 1
        set store_x $left
    }
    set store_y [expr {$y_top - $bank_h - $lane_channel - $store_h}]
    put_macro $store $store_x $store_y MX
    set box [$store getBBox]
    lappend store_edges [list [microns [$box xMin]] [microns [$box yMax]] [microns [$box xMax]]]
}

# Lane regions
# Wires cross a row of banks only through the gaps in it, so a lane's logic is kept in its own band
# for the first placements. Synthesis names only the registers by their module, so each gate takes
# the lane of the nearest register found through its nets. Everything else, the repair and tree
# buffers among it, has the north band, the spine and the south band.
proc lane_index {name} {
    if {[regexp {lane[^0-9]*([0-9]+)} $name -> index]} { return $index }
    return ""
}
set label [dict create]
set queue {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[string match _* $name]} continue
    dict set label $inst [lane_index $name]
    lappend queue $inst
}
while {[llength $queue]} {
    set next {}
    foreach inst $queue {
        set mark [dict get $label $inst]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$iterm getSigType] ni {SIGNAL}} continue
            set net_pins [$net getITerms]
            if {[llength $net_pins] > $floorplan(label_fanout)} continue
            foreach other $net_pins {
                set neighbour [$other getInst]
                if {[dict exists $label $neighbour] || [[$neighbour getMaster] isBlock]} continue
                dict set label $neighbour $mark
                lappend next $neighbour
            }
        }
    }
    set queue $next
}
foreach lane $lanes {
    set band [expr {$lane / 2}]
    set x0 [expr {$lane % 2 ? $spine_e : $left}]
    set x1 [expr {$lane % 2 ? $right : $spine_w}]
    set y1 [expr {$band_top - $band * ($bank_h + $lane_channel + $store_h + $floorplan(corridor)) + $halo}]
    set y0 [expr {$y1 - $halo - $bank_h - $lane_channel - $store_h - $halo}]
    set region [odb::dbRegion_create $block "lane_$lane"]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region "lane_$lane"]
    set members 0
    dict for {inst mark} $label {
        if {$mark eq $lane} {
            $group addInst $inst
            incr members
        }
    }
    puts [format "lane %d region %.0f %.0f %.0f %.0f, %d cells" $lane $x0 $y0 $x1 $y1 $members]
}

# Halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Room for the write-back change beside each store's pin edge
foreach edge $store_edges {
    lassign $edge x0 y0 x1
    create_blockage -region [list $x0 [expr {$y0 + $halo}] $x1 [expr {$y0 + $halo + $floorplan(writeback_depth)}]] \
        -max_density $floorplan(writeback_density)
}

# Pins
# The front-end link enters through the spine between the response macros. The output link, the
# register port, the clocks, resets and test pins are on the south edge, and the pass-through
# crosses from west to east. Scan ports are placed again once the chains are stitched.
set pin_spine "[expr {$spine_w + 10}]-[expr {$spine_e - 10}]"
set_io_pin_constraint -region top:$pin_spine -pin_names [get_ports {fe_data[*] fe_sop fe_valid fe_ready}]
set_io_pin_constraint -region bottom:[expr {$middle - 300}]-[expr {$middle - 20}] -pin_names [get_ports {dm_data[*] dm_valid dm_ready}]
set_io_pin_constraint -region bottom:[expr {$middle + 20}]-[expr {$middle + 400}] -pin_names [get_ports {reg_* clk_reg rst_reg_n}]
set_io_pin_constraint -region bottom:[expr {$middle - 20}]-[expr {$middle + 20}] -pin_names [get_ports {clk rst_n scan_en test_mode}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_in[*] scan_out[*]}]
set_io_pin_constraint -region left:* -pin_names [get_ports {dl_west_data[*] dl_west_valid}]
set_io_pin_constraint -region right:* -pin_names [get_ports {dl_east_data[*] dl_east_valid}]
place_pins -hor_layers $pins(horizontal) -ver_layers $pins(vertical) -corner_avoidance $pins(corner_avoidance)

routing_setup

puts [format "cell area %.0f um2, macros with halos %.0f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100 * $cell_area / ($core_w * $core_h - $macro_area)}]]
save_stage 2_1_floorplan
