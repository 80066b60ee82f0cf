VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ascolite ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2460000 2460000 ) ;
ROW ROW_0 CoreSite 380160 381780 N DO 3542 BY 1 STEP 480 0 ;
ROW ROW_448 CoreSite 380160 2075220 N DO 3542 BY 1 STEP 480 0 ;
COMPONENTS 9 ;
    - u_lane0.u_sram.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 380160 1451520 ) FS ;
    - u_lane1.u_sram.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 380160 1844640 ) N ;
    - u_lane2.u_sram.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 718560 2275560 ) N ;
    - u_lane3.u_sram.u_mem RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1430160 2275560 ) N ;
    - u_bank0.u_sram.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 380160 381780 ) N ;
    - u_bank1.u_sram.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1244640 525420 ) FS ;
    - u_bank2.u_sram.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 380160 1031940 ) N ;
    - u_bank3.u_sram.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 1715040 1031940 ) FS ;
    - u_pmon process_monitor + FIXED ( 1900000 1900000 ) N ;
END COMPONENTS
END DESIGN
