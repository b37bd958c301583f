# Clock arrivals at the registers and the SRAMs' clock pins of the final layout, at each corner, for
# flow/clock_skew.py

source [file join [file dirname [info script]] load.tcl]

read_libraries
read_db $results/6_final.odb
set ::clock_tree_built 1
read_constraints
extract_parasitics -for_timing -ext_model_file $rcx_rules

set table [open $results/clock_arrivals.tsv w]
set register_pins [dict create]

# Clock sinks
# Registers are the edge-triggered flops and the SRAMs are the blocks among them; clock gates are
# latches and drop out.
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $table "clock\t$name\t[get_property $clock period]"
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set kind [expr {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock] ? "sram" : "register"}]
        if {$kind eq "register"} { dict set register_pins [get_full_name $pin] 1 }
        foreach corner $corners {
            with_output_to_variable text [list report_arrival -scene $corner -digits 6 $pin]
            puts $table "arrival\t$corner\t$name\t$kind\t[get_full_name $pin]\t[string map {\n " "} $text]"
        }
    }
}

# Registers at ports
# A register is at a port when a timed path joins it to the port. Clock gates' enables and the
# resets, which no clock launches, are left out.
proc put_port_registers {table paths side} {
    global register_pins
    foreach path $paths {
        set clock [get_property $path ${side}_clock]
        if {$clock eq "" || [get_property $path startpoint_clock] eq ""} continue
        set pin [get_property $path $side]
        foreach clock_pin [get_pins -of_objects [$pin instance]] {
            if {[dict exists $register_pins [get_full_name $clock_pin]]} {
                puts $table "port\t[get_name $clock]\t[get_full_name $clock_pin]\t[get_full_name $pin]"
            }
        }
    }
}
put_port_registers $table [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] endpoint
put_port_registers $table [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -unique_paths_to_endpoint] startpoint

close $table
