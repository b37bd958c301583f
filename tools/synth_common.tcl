# Libraries, cells and register policy of every synthesis of jd_solver

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_256x48_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}

set_thread_count $::env(THREADS)

# Libraries, slow corner
# The standard cells come first because the first file sets the units.
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $pdk/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology, not from the library's wire-load model
read_lef -tech $pdk/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $pdk/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $pdk/sg13g2_sram/lef/$macro.lef
}

# Cells left to layout, or not wanted at all
# Scan flops are swapped in after the floorplan and delay cells belong to hold repair. The clock gate
# cells stay usable because the RTL instantiates sg13g2_slgcp_1 in its wrapper; none is inferred.
set_dont_use {
    sg13g2_sdf* sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_dlygate* sg13g2_ebufn_* sg13g2_einvn_* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2
    sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
}

# Registers as written
# Every register of the RTL keeps its name and polarity, so that the layout's registers can be paired
# with the RTL's one by one. Constant and duplicate registers stay, at about 5% more cells.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
