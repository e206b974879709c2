VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 CoreSite 2000 2000 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 2000 5780 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 2000 9560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 2000 13340 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 31 ;
    - _00000_ sg13g2_inv_1 + PLACED ( 2000 2000 ) N ;
    - _00001_ sg13g2_inv_1 + PLACED ( 2480 2000 ) N ;
    - _00002_ sg13g2_inv_1 + PLACED ( 2960 2000 ) N ;
    - _00003_ sg13g2_inv_1 + PLACED ( 3440 2000 ) N ;
    - _00004_ sg13g2_inv_1 + PLACED ( 3920 2000 ) N ;
    - _00005_ sg13g2_inv_1 + PLACED ( 4400 2000 ) N ;
    - _00006_ sg13g2_inv_1 + PLACED ( 4880 2000 ) N ;
    - _00007_ sg13g2_inv_1 + PLACED ( 5360 2000 ) N ;
    - _00008_ sg13g2_inv_1 + PLACED ( 5840 2000 ) N ;
    - _00009_ sg13g2_inv_1 + PLACED ( 6320 2000 ) N ;
    - _00010_ sg13g2_inv_1 + PLACED ( 6800 2000 ) N ;
    - _00011_ sg13g2_inv_1 + PLACED ( 7280 2000 ) N ;
    - _00012_ sg13g2_inv_1 + PLACED ( 7760 2000 ) N ;
    - _00013_ sg13g2_inv_1 + PLACED ( 8240 2000 ) N ;
    - _00014_ sg13g2_inv_1 + PLACED ( 8720 2000 ) N ;
    - _00015_ sg13g2_inv_1 + PLACED ( 9200 2000 ) N ;
    - _00016_ sg13g2_inv_1 + PLACED ( 9680 2000 ) N ;
    - _00017_ sg13g2_inv_1 + PLACED ( 10160 2000 ) N ;
    - _00018_ sg13g2_inv_1 + PLACED ( 10640 2000 ) N ;
    - _00019_ sg13g2_inv_1 + PLACED ( 11120 2000 ) N ;
    - hold1 sg13g2_buf_2 + PLACED ( 11600 2000 ) N ;
    - hold2 sg13g2_buf_2 + PLACED ( 12080 2000 ) N ;
    - hold3 sg13g2_buf_2 + PLACED ( 12560 2000 ) N ;
    - hold4 sg13g2_buf_2 + PLACED ( 13040 2000 ) N ;
    - hold5 sg13g2_buf_2 + PLACED ( 13520 2000 ) N ;
    - hold6 sg13g2_buf_2 + PLACED ( 14000 2000 ) N ;
    - hold7 sg13g2_buf_2 + PLACED ( 14480 2000 ) N ;
    - hold8 sg13g2_buf_2 + PLACED ( 14960 2000 ) N ;
    - hold9 sg13g2_buf_2 + PLACED ( 15440 2000 ) N ;
    - hold10 sg13g2_buf_2 + PLACED ( 15920 2000 ) N ;
    - FILLER_0 sg13g2_fill_8 + PLACED ( 16400 2000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
