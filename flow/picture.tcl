# Layout picture, in OpenROAD's GUI without a display: openroad -exit flow/picture.tcl

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_def $::env(PICTURE_DEF)

# Supply wiring would hide the cells, so only the signals are drawn. A JPEG of 800 pixels keeps the
# two-lane picture near 100 KB, where a PNG of the same view takes five times as much. The four-lane
# die needs more pixels, or the viewer leaves its cells out as too small.
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Misc/Instances/Names false} \
    $::env(PICTURE_FILE)
