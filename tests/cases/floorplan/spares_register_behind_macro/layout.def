# One island of the placed layout and a register beyond a macro from it, 144 um across the macro and over 250 um around it
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flatiron_vtm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1000000 1000000 ) ;
ROW ROW_0 CoreSite 0 100000 FS DO 2000 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 103780 N DO 2000 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 250000 N DO 2000 BY 1 STEP 480 0 ;
COMPONENTS 19 ;
    - spare_00_a21oi_1_0 sg13g2_a21oi_1 + FIXED ( 124480 103780 ) N ;
    - spare_00_buf_4_0 sg13g2_buf_4 + FIXED ( 117760 103780 ) N ;
    - spare_00_dfrbp_1_0 sg13g2_dfrbp_1 + FIXED ( 100000 100000 ) FS ;
    - spare_00_dfrbp_1_1 sg13g2_dfrbp_1 + FIXED ( 100000 103780 ) N ;
    - spare_00_inv_2_0 sg13g2_inv_2 + FIXED ( 127360 100000 ) FS ;
    - spare_00_inv_2_1 sg13g2_inv_2 + FIXED ( 129280 100000 ) FS ;
    - spare_00_mux2_1_0 sg13g2_mux2_1 + FIXED ( 113920 100000 ) FS ;
    - spare_00_nand2_2_0 sg13g2_nand2_2 + FIXED ( 118720 100000 ) FS ;
    - spare_00_nand2_2_1 sg13g2_nand2_2 + FIXED ( 121600 100000 ) FS ;
    - spare_00_nor2_2_0 sg13g2_nor2_2 + FIXED ( 121600 103780 ) N ;
    - spare_00_nor2_2_1 sg13g2_nor2_2 + FIXED ( 124480 100000 ) FS ;
    - spare_00_o21ai_1_0 sg13g2_o21ai_1 + FIXED ( 126880 103780 ) N ;
    - spare_00_tielo_0 sg13g2_tielo + FIXED ( 129280 103780 ) N ;
    - spare_00_tielo_1 sg13g2_tielo + FIXED ( 131200 100000 ) FS ;
    - spare_00_tielo_2 sg13g2_tielo + FIXED ( 131200 103780 ) N ;
    - spare_00_tielo_3 sg13g2_tielo + FIXED ( 133120 100000 ) FS ;
    - spare_00_xor2_1_0 sg13g2_xor2_1 + FIXED ( 113920 103780 ) N ;
    - u_core.gen_lane\[0\].u_desync_lane.u_ctx_integ.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 50000 110000 ) N ;
    - u_core.u_config_regs.ch_enable_0 sg13g2_sdfrbp_1 + PLACED ( 110000 250000 ) N ;
END COMPONENTS
NETS 4 ;
    - spare_00_tie_0 ( spare_00_dfrbp_1_0 RESET_B ) ( spare_00_dfrbp_1_0 D ) ( spare_00_dfrbp_1_0 CLK ) ( spare_00_mux2_1_0 A0 ) ( spare_00_mux2_1_0 A1 ) ( spare_00_mux2_1_0 S ) ( spare_00_nand2_2_0 A )
      ( spare_00_nand2_2_0 B ) ( spare_00_tielo_0 L_LO ) + USE SIGNAL ;
    - spare_00_tie_1 ( spare_00_nand2_2_1 A ) ( spare_00_nand2_2_1 B ) ( spare_00_nor2_2_1 A ) ( spare_00_nor2_2_1 B ) ( spare_00_inv_2_0 A ) ( spare_00_inv_2_1 A ) ( spare_00_tielo_1 L_LO )
      ( spare_00_dfrbp_1_1 RESET_B ) ( spare_00_dfrbp_1_1 D ) + USE SIGNAL ;
    - spare_00_tie_2 ( spare_00_dfrbp_1_1 CLK ) ( spare_00_xor2_1_0 B ) ( spare_00_xor2_1_0 A ) ( spare_00_buf_4_0 A ) ( spare_00_nor2_2_0 A ) ( spare_00_nor2_2_0 B ) ( spare_00_a21oi_1_0 A1 )
      ( spare_00_a21oi_1_0 A2 ) ( spare_00_tielo_2 L_LO ) + USE SIGNAL ;
    - spare_00_tie_3 ( spare_00_tielo_3 L_LO ) ( spare_00_a21oi_1_0 B1 ) ( spare_00_o21ai_1_0 B1 ) ( spare_00_o21ai_1_0 A1 ) ( spare_00_o21ai_1_0 A2 ) + USE SIGNAL ;
END NETS
END DESIGN
