VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flatiron_vtm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2740000 2740000 ) ;
ROW ROW_0_5 CoreSite 2364000 366660 N DO 10 BY 1 STEP 480 0 ;
ROW ROW_53_1 CoreSite 371040 567000 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_528_1 CoreSite 371040 2362500 N DO 9 BY 1 STEP 480 0 ;
COMPONENTS 10 ;
    - u_core.gen_lane\[1\].u_desync_lane.u_ctx_integ.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1620960 1901340 ) FS + HALO 40000 40000 40000 40000 ;
    - u_core.gen_lane\[1\].u_desync_lane.u_ctx_phase.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1620960 2181060 ) N + HALO 40000 40000 40000 40000 ;
    - u_core.gen_lane\[3\].u_desync_lane.u_ctx_integ.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 611040 408240 ) FS + HALO 40000 40000 40000 40000 ;
    - u_core.gen_lane\[3\].u_desync_lane.u_ctx_phase.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 611040 691740 ) N + HALO 40000 40000 40000 40000 ;
    - u_core.u_elastic_store.gen_bank\[0\].u_bank.u_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1026720 907200 ) FS + HALO 40000 40000 40000 40000 ;
    - u_core.u_elastic_store.gen_bank\[1\].u_bank.u_sram.u_macro RM_IHPSG13_2P_1024x32_c2_bm_bist + FIXED ( 1026720 1436400 ) N + HALO 40000 40000 40000 40000 ;
    - u_core.gen_lane\[0\].u_desync_lane.u_ctx_integ.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1620960 408240 ) FS + HALO 40000 40000 40000 40000 ;
    - u_core.gen_lane\[2\].u_desync_lane.u_ctx_integ.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 415680 1901340 ) FS + HALO 40000 40000 40000 40000 ;
    - u_core.gen_lane\[0\].u_desync_lane.u_ctx_phase.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1620960 691740 ) N + HALO 40000 40000 40000 40000 ;
    - u_core.gen_lane\[2\].u_desync_lane.u_ctx_phase.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 415680 2181060 ) N + HALO 40000 40000 40000 40000 ;
END COMPONENTS
END DESIGN
