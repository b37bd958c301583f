# Floorplan: outline, rows, tracks, macros, lane regions, pins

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
set lane_count [llength $lanes]
if {$lane_count ni {2 4}} { error "this floorplan holds two or four lanes, found $lane_count" }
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
set row $floorplan(row_height)

# Lane labels
# Synthesis names only the registers by their module, so each gate takes the lane of the nearest
# register found through its nets. Everything else, the repair and tree buffers among it, belongs to
# the north band, the spine and the south band.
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

# Cell area after the scan swap
# Every flop counts as the scan twin that replaces it after the floorplan, and every macro with its
# halo on all four sides.
array set twin $scan(twins)
set cell_area 0.0
set macro_area 0.0
foreach lane $lanes { set lane_area($lane) 0.0 }
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lassign [master_size [$master getName]] w h
        set macro_area [expr {$macro_area + ($w + 2 * $halo) * ($h + 2 * $halo)}]
        continue
    }
    if {[info exists twin([$master getName])]} {
        set master [[ord::get_db] findMaster $twin([$master getName])]
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $label $inst] && [dict get $label $inst] in $lanes} {
        set lane [dict get $label $inst]
        set lane_area($lane) [expr {$lane_area($lane) + $area}]
    }
}

# Core size
# Each outline was fixed at RTL freeze at 60% starting utilization, so the core keeps its rows and
# sites whatever the netlist's area now is.
set core_w [expr {$floorplan(core_sites_lanes$lane_count) * $floorplan(site_width)}]
set core_h [expr {$floorplan(core_rows_lanes$lane_count) * $row}]

# Bands from north to south
# Two lanes share a lane band and four take two, each band of its frozen height. The south band is
# 100 um in whole rows, and the north band takes the rest. The logic outside the lanes fills the
# north band, the spine and the south band.
set half_w [expr {($core_w - $floorplan(spine)) / 2}]
set lane_macro_area [expr {2 * ($bank_w + 2 * $halo) * ($bank_h + 2 * $halo) + ($store_w + 2 * $halo) * ($store_h + 2 * $halo)}]
set lane_h [expr {$floorplan(lane_rows_lanes$lane_count) * $row}]
set lane_bands [expr {$lane_count / 2}]
set south_h [expr {ceil($floorplan(south_band) / $row) * $row}]
set north_h [expr {$core_h - $south_h - $lane_bands * $lane_h}]
set north_channel [expr {$north_h - $response_h - $halo}]
set lane_channel [expr {$lane_h - 2 * $bank_h - $floorplan(bank_channel) - $store_h - 4 * $halo}]
set beside_store [expr {$half_w - $store_w - $halo}]
puts [format "lane cells %s um2; bands %.1f, %.1f and %.1f um; north channel %.1f um, lane channel %.1f um, %.1f um beside each store" \
    [join [lmap lane $lanes { format %.0f $lane_area($lane) }] ", "] $north_h $lane_h $south_h $north_channel $lane_channel $beside_store]
if {$north_channel < 0 || $lane_channel < 40 || $beside_store < 100} { error "the macros do not fit the core" }

set margin_x $floorplan(margin_x)
set margin_y $floorplan(margin_y)
initialize_floorplan -site CoreSite \
    -rows [expr {round($core_h / $row)}] \
    -sites [expr {round($core_w / $floorplan(site_width))}] \
    -core_space [list $margin_y $margin_y $margin_x $margin_x]
set die [$block getDieArea]
set die_w [microns [$die dx]]
set die_h [microns [$die dy]]
set core [$block getCoreArea]
set core_w [microns [$core dx]]
set core_h [microns [$core dy]]
puts [format "die %.2f x %.2f um, %.3f mm2, aspect %.3f; core %.2f x %.2f um" \
    $die_w $die_h [expr {$die_w * $die_h / 1e6}] [expr {$die_w / $die_h}] $core_w $core_h]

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
set top [expr {$margin_y + $core_h}]
set middle [expr {$margin_x + $core_w / 2}]
set spine_w [expr {$middle - $floorplan(spine) / 2}]
set spine_e [expr {$middle + $floorplan(spine) / 2}]
set lane_bottom [expr {$bottom + $south_h}]
set lane_top [expr {$lane_bottom + $lane_bands * $lane_h}]

# Response buffer at the north edge, pins south
# Two lanes leave room below the macros for the north logic, so they stand either side of the spine
# with the link between them. Four lanes leave 21 um, so the macros go to the corners and the input
# unit, correlator and reciprocal unit fill the middle of the band above the spine, where both buses
# start.
if {$lane_count == 2} {
    put_macro [lindex $response 0] [expr {$spine_w - $response_w}] [expr {$top - $response_h}] R0
    put_macro [lindex $response 1] $spine_e [expr {$top - $response_h}] R0 1
} else {
    put_macro [lindex $response 0] $left [expr {$top - $response_h}] R0
    put_macro [lindex $response 1] [expr {$right - $response_w}] [expr {$top - $response_h}] R0
}

# Lanes
# A lane's three macros stand at the core's outer edge, so that its logic between them and the spine
# is in one piece and the coefficient bus reaches the banks from the spine through the open ends of
# the channels. The banks are stacked at the top of the band with their pins south, bank 0 facing
# the lane channel and bank 1 facing a narrower channel of its own. The store is at the bottom,
# mirrored so that its pins face north across the lane channel.
# Lanes 0 and 1 take the upper band, west and east, and lanes 2 and 3 the band below it.
set halo_rows [expr {ceil($halo / $row) * $row}]
set store_edges {}
foreach lane $lanes {
    set east [expr {$lane % 2}]
    set band_top [expr {$lane_top - ($lane / 2) * $lane_h}]
    set band_bottom [expr {$band_top - $lane_h}]
    set band($lane) [list $band_bottom $band_top]
    lassign $lane_macros($lane,$bank_macro) bank_near bank_far
    set store [lindex $lane_macros($lane,$store_macro) 0]
    set bank_x [expr {$east ? $right - $bank_w : $left}]
    set far_y [expr {$band_top - $halo_rows - $bank_h}]
    put_macro $bank_far $bank_x $far_y R0
    put_macro $bank_near $bank_x [expr {$far_y - $floorplan(bank_channel) - $bank_h}] R0
    put_macro $store [expr {$east ? $right - $store_w : $left}] [expr {$band_bottom + $halo_rows}] MX
    set box [$store getBBox]
    lappend store_edges [list [microns [$box xMin]] [microns [$box yMax]] [microns [$box xMax]]]
}

# Lane regions
# A lane's logic is kept in its own half of its lane band for the first placements, so that it
# neither spreads into the north band or another lane nor takes the spine.
foreach lane $lanes {
    set x0 [expr {$lane % 2 ? $spine_e : $left}]
    set x1 [expr {$lane % 2 ? $right : $spine_w}]
    lassign $band($lane) y0 y1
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

# Pass-through stages
# Nothing pulls the two stages of the pass-through toward the edges, since every place on the line
# between the ports gives the same wire length. Each is kept in a pocket at its end of the south band
# for the first placements. The first stage is the flops that the west ports drive, the second those
# that drive the east ports.
proc port_flops {pattern} {
    set flops {}
    foreach port [[ord::get_db_block] getBTerms] {
        if {![string match $pattern [$port getName]] || [$port getNet] eq "NULL"} continue
        foreach iterm [[$port getNet] getITerms] {
            if {[[[$iterm getInst] getMaster] isSequential]} { lappend flops [$iterm getInst] }
        }
    }
    return $flops
}
foreach side {west east} {
    set flops [port_flops dl_${side}_*]
    if {[llength $flops] != [llength [get_ports dl_${side}_*]]} {
        error "[llength $flops] flops at the [llength [get_ports dl_${side}_*]] $side pass-through ports"
    }
    set area 0.0
    foreach inst $flops {
        set master [[ord::get_db] findMaster $twin([[$inst getMaster] getName])]
        set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
    set width [expr {$area / $floorplan(utilization) / $south_h}]
    set x0 [expr {$side eq "west" ? $left : $right - $width}]
    set region [odb::dbRegion_create $block "passthrough_$side"]
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($bottom * $dbu)}] [expr {round(($x0 + $width) * $dbu)}] [expr {round($lane_bottom * $dbu)}]
    set group [odb::dbGroup_create $region "passthrough_$side"]
    foreach inst $flops { $group addInst $inst }
    puts [format "pass-through %s stage of %d flops in %.0f x %.0f um" $side [llength $flops] $width $south_h]
}

# Halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Room at the store's pins
# A strip at the middle of each store's pin edge gets a density cap, as general room for the wires and
# any later cells at the store's data inputs (flow/settings.tcl, write-back room).
foreach edge $store_edges {
    lassign $edge x0 y x1
    set center [expr {($x0 + $x1) / 2}]
    set width $floorplan(writeback_width)
    create_blockage -region [list [expr {$center - $width / 2}] [expr {$y + $halo}] [expr {$center + $width / 2}] [expr {$y + $halo + $floorplan(writeback_depth)}]] \
        -max_density $floorplan(writeback_density)
}

# Pins
# At two lanes every signal pin stays where release 1.0 placed it, as generated from that layout.
# At four lanes the front-end link enters through the north edge above the spine. The output link,
# the register port, the clocks, resets and test pins are on the south edge.
if {$lane_count == 2} {
    source [file join [file dirname [info script]] frozen_pins.tcl]
} else {
    set pin_spine "[expr {$spine_w + 10}]-[expr {$spine_e - 10}]"
    set_io_pin_constraint -region top:$pin_spine -pin_names [get_ports {fe_data[*] fe_sop fe_valid fe_ready}]
    set_io_pin_constraint -region bottom:[expr {$middle - 300}]-[expr {$middle - 20}] -pin_names [get_ports {dm_data[*] dm_valid dm_ready}]
    set_io_pin_constraint -region bottom:[expr {$middle + 20}]-[expr {$middle + 400}] -pin_names [get_ports {reg_* clk_reg rst_reg_n}]
    set_io_pin_constraint -region bottom:[expr {$middle - 20}]-[expr {$middle + 20}] -pin_names [get_ports {clk rst_n scan_en test_mode}]
    set_io_pin_constraint -region bottom:* -pin_names [get_ports {scan_in[*] scan_out[*]}]

    # The pass-through crosses the south band. Each bit has its pin at the same height on both edges,
    # one track above the last, so that the bus runs straight and its two stages sit in the band's
    # corners.
    set pitch $tracks(y_pitch)
    set west [lsort -dictionary [lmap port [get_ports dl_west_*] { get_full_name $port }]]
    set y [expr {round(($bottom + $south_h / 2) / $pitch - [llength $west] / 2) * $pitch}]
    foreach name $west {
        place_pin -pin_name $name -layer $pins(horizontal) -location [list 0 $y] -force_to_die_boundary
        place_pin -pin_name [string map {west east} $name] -layer $pins(horizontal) -location [list $die_w $y] -force_to_die_boundary
        set y [expr {$y + $pitch}]
    }
    place_pins -hor_layers $pins(horizontal) -ver_layers $pins(vertical) -corner_avoidance $pins(corner_avoidance)
}

routing_setup

puts [format "cell area after the scan swap %.0f um2, macros with halos %.0f um2, utilization %.1f%%" $cell_area $macro_area \
    [expr {100 * $cell_area / ($core_w * $core_h - $macro_area)}]]
save_stage 2_1_floorplan
