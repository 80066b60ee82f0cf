VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ascolite ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3065000 3065000 ) ;
ROW ROW_0 CoreSite 380160 381780 N DO 4800 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 380160 385560 FS DO 4800 BY 1 STEP 480 0 ;
ROW ROW_609 CoreSite 380160 2680020 N DO 4800 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - u_bank0.u_mem RM_IHPSG13_1P_1024x64_c2_bm_bist + FIXED ( 380160 710640 ) FS ;
    - u_pmon process_monitor + FIXED ( 2434080 2430540 ) N ;
END COMPONENTS
END DESIGN
