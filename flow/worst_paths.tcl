# Worst setup and hold path of each group of paths, in one mode at one corner, for flow/worst_paths.py

source [file join [file dirname [info script]] load.tcl]

set mode $::env(PATHS_MODE)
set corner $::env(PATHS_CORNER)
set revision $::env(PATHS_REVISION)
set out $::env(PATHS_OUT)
file mkdir $out

# Timing as sign-off sets it up
# The SDC carries the 5% derate. It asks for the clock arrivals at the registers while it sets the
# port budgets, so the parasitics are read before it, and read again after it because the timer keeps
# the wire models it built for those arrivals.
set spef_names {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set spef $::env(PATHS_SPEF)/[dict get $spef_names $corner].spef
if {![file exists $spef]} { error "no parasitics at $spef" }
foreach lib $corner_libs($corner) {
    read_liberty $lib
}
read_db $results/6_final.odb
read_spef $spef
set ::clock_tree_built 1
read_sdc $sdc_file
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef
tee -quiet -file $out/annotation.txt {report_parasitic_annotation -report_unannotated}

# Drivers with no load, which carry no parasitics: unused spares and macro read ports, tie cells
# whose spares rev B took, and input ports that no logic reads (reg_addr[1:0])
set unloaded [open $out/unloaded.txt w]
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} continue
    set net [$bterm getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 0} { puts $unloaded [$bterm getName] }
}
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        set loads 0
        if {$net ne "NULL"} {
            set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
        }
        if {$loads == 0} { puts $unloaded "[$inst getName]/[[$iterm getMTerm] getName]" }
    }
}
close $unloaded

# Worst slack of the whole design, which should be sign-off's own
# Sign-off's worst slack leaves out the output ports, which it judges apart against the mean clock
# arrival, so the worst path here is the first one that ends on a register or macro pin.
proc worst_internal {side} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        set end [get_property $path endpoint]
        if {[llength [get_ports -quiet [get_full_name $end]]] == 0} {
            return [get_property $path slack]
        }
    }
    error "no $side path ends inside the block"
}
set worst [open $out/worst.txt w]
puts $worst [format "worst setup %.4f" [worst_internal max]]
puts $worst [format "worst hold %.4f" [worst_internal min]]
close $worst

# Pins of the groups
proc register_pins {pattern pin_name} {
    set found {}
    foreach cell [all_registers -cells] {
        if {![regexp $pattern [get_full_name $cell]]} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] eq $pin_name} { lappend found $pin }
        }
    }
    if {![llength $found]} { error "no $pin_name pins on registers matching $pattern" }
    return $found
}

proc macro_pins {master pattern} {
    set found {}
    foreach cell [all_registers -edge_triggered -cells] {
        if {[[[sta::sta_to_db_inst $cell] getMaster] getName] ne $master} continue
        foreach pin [get_pins -of_objects $cell] {
            if {[regexp $pattern [get_property $pin lib_pin_name]]} { lappend found $pin }
        }
    }
    if {![llength $found]} { error "no pins matching $pattern on $master" }
    return $found
}

proc report_group {name check args} {
    global out
    set side [dict get {setup max hold min} $check]
    report_checks -path_delay $side {*}$args -format full_clock_expanded -fields {slew cap input_pins} -digits 3 \
        > $out/$name.$check.rpt
}

proc report_both {name args} {
    report_group $name setup {*}$args
    report_group $name hold {*}$args
}

set lane {^gen_lane\[\d+\]\.u_lane}
set sram_reads {^[AB]_DOUT}
set sram_writes {^[AB]_(ADDR|DIN|WEN|REN|MEN)}

# Rev B's gates, on the iterate and on the mask bit
# The gates are spare AND2s that keep their names, so they are found by the gated nets they drive.
if {$revision eq "revb"} {
    set gates {}
    foreach pin [get_pins -of_objects [get_nets revb_lane*_iterate_*] -filter "direction == output"] {
        lappend gates [regsub {/[^/]+$} [get_full_name $pin] {}]
    }
    if {![llength $gates]} { error "no gated iterate net (revb_lane*_iterate_*) has a driver" }
    report_both revb_iterate -through [get_pins [lmap gate $gates { string cat $gate /A }]]
    report_both revb_active -through [get_pins [lmap gate $gates { string cat $gate /B }]]
    exit
}

# Correlator multipliers
report_both correlator_multiply -to [register_pins {^u_correlator\.g_mac\[\d+\]\.u_mac\.product_(ii|qq|iq|qi)} D]

# SRAM reads and writes
foreach {kind master} [list response $response_macro bank $bank_macro store $store_macro] {
    report_both sram_read_$kind -through [macro_pins $master $sram_reads]
    report_both sram_write_$kind -to [macro_pins $master $sram_writes]
}

# Lane MACs and write-back
report_both lane_mac -to [register_pins "$lane\\.u_mac\\." D]
report_both writeback -to [register_pins "$lane\\.u_writeback\\." D]
report_both writeback_iterate -from [register_pins "$lane\\.u_writeback\\.rounded_\[iq\]\\\[" CLK]
report_both writeback_active -from [register_pins "$lane\\.u_writeback\\.wb_active" CLK]

# Buses between the correlator or the input unit and the lanes, both ways
set lane_clk [register_pins $lane CLK]
set lane_d [register_pins $lane D]
report_both coefficient_bus -from [register_pins {^u_correlator\.u_bus\.} CLK] -to $lane_d
report_both coefficient_ready -from $lane_clk -to [register_pins {^u_correlator\.u_bus\.} D]
report_both matched_filter_bus -from [register_pins {^u_input_unit\.} CLK] -to $lane_d
report_both matched_filter_ready -from $lane_clk -to [register_pins {^u_input_unit\.} D]

# Pass-through
report_both passthrough_in -from [get_ports {dl_west_data[*] dl_west_valid}]
report_both passthrough_stages -from [register_pins {^u_passthrough\.west_stage} CLK] \
    -to [register_pins {^u_passthrough\.east_stage} D]
report_both passthrough_out -to [get_ports {dl_east_data[*] dl_east_valid}]

# Register port and its crossings
# Hold is not checked between the two clocks.
report_both reg_port -from [get_clocks clk_reg] -to [get_clocks clk_reg]
report_group reg_to_core setup -from [get_clocks clk_reg] -to [get_clocks clk]
report_group core_to_reg setup -from [get_clocks clk] -to [get_clocks clk_reg]

if {$mode ne "shift"} exit

# Scan chains
report_both scan_in -from [get_ports scan_in*]
report_both scan_out -to [get_ports scan_out*]
report_both scan_shift -from [all_registers -edge_triggered -clock_pins] -to [register_pins . SCD]

# scan_en is held by case analysis in both modes and has no budget, so its tree is reported without
# the case, as the latest and earliest unconstrained arrival at the flops and clock gates.
unset_case_analysis [get_ports scan_en]
set enables [register_pins . SCE]
report_checks -path_delay max -from [get_ports scan_en] -to $enables -unconstrained -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3 > $out/scan_en.latest.rpt
report_checks -path_delay min -from [get_ports scan_en] -to $enables -unconstrained -format full_clock_expanded \
    -fields {slew cap input_pins} -digits 3 > $out/scan_en.earliest.rpt
