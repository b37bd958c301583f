# Layout that breaks the floorplan and scan targets, for flow/check_floorplan.py as the floorplan and the placed DEF
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN jd_solver ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3263040 2120160 ) ;
ROW ROW_0 CoreSite 20160 22680 N DO 6712 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 20160 26460 FS DO 6712 BY 1 STEP 480 0 ;
ROW ROW_300 CoreSite 20160 1156680 N DO 6712 BY 1 STEP 480 0 ;
COMPONENTS 12 ;
    - u_correlator.u_buffer.g_macro\[0\].u_macro.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 871680 1813860 ) N ;
    - u_correlator.u_buffer.g_macro\[1\].u_macro.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1706400 1813860 ) N ;
    - gen_lane\[0\].u_lane.u_bank_ctrl.g_bank\[0\].u_bank.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 636480 1489320 ) N ;
    - gen_lane\[0\].u_lane.u_bank_ctrl.g_bank\[1\].u_bank.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 20160 1489320 ) N ;
    - gen_lane\[0\].u_lane.u_store_ctrl.u_store.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 20160 895860 ) FS ;
    - gen_lane\[1\].u_lane.u_bank_ctrl.g_bank\[0\].u_bank.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2030160 1489320 ) N ;
    - gen_lane\[1\].u_lane.u_bank_ctrl.g_bank\[1\].u_bank.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 2646640 1489320 ) N ;
    - gen_lane\[1\].u_lane.u_store_ctrl.u_store.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 2457120 895860 ) N ;
    - first$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1500000 1156680 ) N ;
    - second$_DFF_P_ sg13g2_sdfrbpq_1 + PLACED ( 1520000 1156680 ) N ;
    - plain$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 1540000 1156680 ) N ;
    - _000001_ sg13g2_inv_1 + PLACED ( 660000 1478000 ) N ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -130 0 ) ( 130 1000 )
        + PLACED ( 1631520 0 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -130 0 ) ( 130 1000 )
        + PLACED ( 1633440 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -130 0 ) ( 130 1000 )
        + PLACED ( 1400160 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -130 0 ) ( 130 1000 )
        + PLACED ( 1450080 0 ) N ;
    - fe_data[0] + NET fe_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -130 0 ) ( 130 1000 )
        + PLACED ( 1500000 0 ) N ;
    - dl_east_valid + NET dl_east_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal1 ( -130 0 ) ( 130 1000 )
        + PLACED ( 3263040 500000 ) W ;
END PINS
NETS 7 ;
    - clk ( PIN clk ) ( first$_DFF_P_ CLK ) ( second$_DFF_P_ CLK ) ( plain$_DFF_P_ CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first$_DFF_P_ SCE ) ( second$_DFF_P_ SCE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first$_DFF_P_ SCD ) + USE SIGNAL ;
    - first_q ( first$_DFF_P_ Q ) ( second$_DFF_P_ SCD ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second$_DFF_P_ Q ) + USE SIGNAL ;
    - fe_data[0] ( PIN fe_data[0] ) ( plain$_DFF_P_ D ) + USE SIGNAL ;
    - dl_east_valid ( PIN dl_east_valid ) ( _000001_ Y ) + USE SIGNAL ;
END NETS
END DESIGN
