# Layout settings of jd_solver, by stage

# Design and kit
set design jd_solver
set results $::env(RESULTS)
set threads $::env(THREADS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The layout uses the technology and cell views that sign-off reads, which are the flow platform's;
# the SRAMs' Liberty comes from the kit, whose slow view gives their outputs a sound load limit.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set response_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set bank_macro RM_IHPSG13_1P_256x48_c2_bm_bist
set store_macro RM_IHPSG13_1P_512x64_c2_bm_bist
set macros [list $response_macro $bank_macro $store_macro]
set sdc_file $::env(SDC_FILE)

# Corners
# The macros have no -40 C view, so their fast Liberty at -55 C stands in at the fast corner.
# The typical corner serves only the hand-off views.
set corners {slow fast}
set corner_libs(slow) [list $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
set corner_libs(typical) [list $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
set corner_libs(fast) [list $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach macro $macros {
    lappend corner_libs(slow) $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
    lappend corner_libs(typical) $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
    lappend corner_libs(fast) $kit/sg13g2_sram/lib/${macro}_fast_1p32V_m55C.lib
}
set rc_file $platform/setRC.tcl
set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

# Cells kept out of repair and trees
set dont_use {
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1 sg13g2_antennanp
}

# Floorplan
# Utilization is the cell area after the scan swap over the core less every macro with its halo on
# all four sides. The core keeps the aspect ratio, and the south band is also the pass-through's
# corridor.
set floorplan(utilization) 0.60
set floorplan(aspect) 1.6
set floorplan(margin_x) 20.16
set floorplan(margin_y) 22.68
set floorplan(halo) 20.0
set floorplan(spine) 150.0
set floorplan(south_band) 100.0
set floorplan(row_height) 3.78
set floorplan(site_width) 0.48

# Frozen outlines
# Two lanes: fixed at RTL freeze from the release 1.0 netlist, core 2,645.76 x 1,651.86 um with
# lane bands of 1,175.58 um. Four lanes: fixed from the release 1.1 netlist at LANES = 4, core
# 3,240.00 x 2,026.08 um with two lane bands of 831.60 um. The die is the core with the margins above.
set floorplan(core_sites_lanes2) 5512
set floorplan(core_rows_lanes2) 437
set floorplan(lane_rows_lanes2) 311
set floorplan(core_sites_lanes4) 6750
set floorplan(core_rows_lanes4) 536
set floorplan(lane_rows_lanes4) 220

# Bank 1's wrapper and the wires that leave it sit between a lane's two banks.
set floorplan(bank_channel) 80.0

# Nets of more pins than this do not carry a lane's label to the gates they join.
set floorplan(label_fanout) 24

# Write-back room
# A strip in front of each store's pin edge keeps a density cap, as general room for the wires and any
# later cells at the store's data pins. The placer leaves the whole strip empty, which the check
# accepts; the check also holds it free of spare cells, whose write-back groups stand at the lane's
# write-back registers.
set floorplan(writeback_width) 100.0
set floorplan(writeback_depth) 20.0
set floorplan(writeback_density) 50
set floorplan(writeback_free_area) 1000

# Spare cells
# Plain gates with every input tied low and no output connected, for a change in metal alone. Each
# lane's write-back group holds at least twice what the write-back change takes in a lane (32 AND2, a
# buffer tree of five and up to seven scan-hold delay cells in the trials) and a few of every other
# kind; a reserve group of one of each kind stands on a square pitch over the rest of the rows.
# No spare flop: a flop would need a clock branch and a scan place. The derivation of the counts is in
# the specification's section on spare cells.
set spares(prefix) spare_
set spares(tie_cell) sg13g2_tielo
set spares(tie_pin) L_LO
set spares(tie_limit) 8
set spares(kinds) {
    nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1 or2 sg13g2_or2_1 inv sg13g2_inv_1
    mux2 sg13g2_mux2_1 buf sg13g2_buf_2 dly sg13g2_dlygate4sd3_1 diode sg13g2_antennanp
}
set spares(writeback_mix) {and2 64 buf 10 dly 16 inv 8 nand2 2 nor2 2 or2 2 mux2 2 diode 8}
set spares(reserve_mix) {nand2 1 nor2 1 and2 1 or2 1 inv 1 mux2 1 buf 1 dly 1 diode 1}
set spares(reserve_pitch) 190.0
# Write-back registers that each lane's group is centred on (the median of their places)
set spares(writeback_registers) {rounded_i rounded_q wb_active}

# Rev B's change in metal
# A leg of the wb_active tree longer than this gets spare buffers as repeaters: a size-2 buffer drove
# 162 fF at 0.52 ns of slew over about 800 um at the slow corner in the first trial, near the 0.6 ns
# limit.
set eco(repeater_spacing) 250.0

# Placed utilization
# Scan flops, the scan_en tree and repair fill the rows well past the starting 60%; the check holds
# the placed rows to this share.
set floorplan(max_placed_utilization) 0.80

# Tracks and pins
set tracks(layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
set tracks(x_pitch) 0.48
set tracks(y_pitch) 0.42
set pins(horizontal) Metal3
set pins(vertical) Metal4
set pins(corner_avoidance) 40.0

# Scan
set scan(chains) 16
set scan(register_chain) 15
set scan(enable_buffer) sg13g2_buf_4
set scan(enable_fanout) 8
set scan(pin_buffers) {scan_en sg13g2_buf_8 test_mode sg13g2_buf_4}
set scan(twins) {
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_1
}

# Power grid
# TopMetal1 carries the block's supply pins north to south; Metal5 runs east to west and picks up
# the SRAMs' Metal4 supply pins.
set grid(rail_width) 0.44
set grid(top_width) 2.2
set grid(top_pitch) 75.6
set grid(top_offset) 13.6
set grid(macro_width) 2.0
set grid(macro_pitch) 30.0
set grid(macro_offset) 5.0

# Placement
set place(density) 0.78
set place(signal_layers) Metal2-Metal5
set place(clock_layers) Metal2-Metal5
set place(layer_adjustment) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set place(seed) 1
set place(tie_pins) {sg13g2_tiehi/L_HI sg13g2_tielo/L_LO}
set place(tie_separation) 0.0

# Clock tree
# The cells' fanout limit of 8 binds the tree too. Without a skew limit the tree builder spends
# skew on timing.
set cts(cluster_size) 8
set cts(max_skew) 0.15

# SRAM clock branch
# The macros take their clock from a short branch of their own, so that they are clocked ahead of
# their wrappers' flops. That covers the macros' hold of about 1 ns at the slow corner and gives the
# read paths the same time back.
set cts(macro_buffer) sg13g2_buf_8
set cts(macro_fanout) 4

# Timing repair
set repair(setup_margin) 0.05
set repair(hold_margin) 0.1
# Setup margin of the repair round on the routed, extracted wires, scaled to sign-off's corners.
# Sign-off's slack came out under the flow's on the first layouts with spares (+0.264 against +0.362
# ns at four lanes, +0.401 against +0.502 at two), on paths through size-1 inverters on long wires
# that placement's repair had left.
set repair(routed_setup_margin) 0.8
set repair(slew_margin) 20
set repair(cap_margin) 20

# Slew limit
# Every net of the layout is held to this slew, since the library's 2.5 ns lets a size-1 cell drive a
# long wire that no repair then looks at. Such wires lost the most time from the estimates to sign-off.
set repair(max_slew) 0.6

# Routing
set route(antenna_cell) sg13g2_antennanp
set route(antenna_rounds) 3

# Finishing
# Decap cells break the kit's M1.b rule, so the rows are filled with plain fill cells only.
set finish(fill_cells) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Hand-off views
# The extraction rules are nominal only, so the slow and fast views take sign-off's largest and
# smallest capacitance, 12% over and under the nominal. The repair round on the routed wires times
# its corners so too.
set handoff(capacitance) {slow 1.12 typical 1.0 fast 0.88}
