VERSION 5.8 ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 60000 20000 ) ;
ROW ROW_0 CoreSite 2000 2000 N DO 100 BY 1 STEP 480 0 ;
COMPONENTS 18 ;
    - _00000_ sg13g2_buf_2 + PLACED ( 2000 2000 ) N ;
    - _00001_ sg13g2_buf_2 + PLACED ( 2480 2000 ) N ;
    - _00002_ sg13g2_buf_2 + PLACED ( 2960 2000 ) N ;
    - _00003_ sg13g2_buf_2 + PLACED ( 3440 2000 ) N ;
    - _00004_ sg13g2_buf_2 + PLACED ( 3920 2000 ) N ;
    - _00005_ sg13g2_buf_2 + PLACED ( 4400 2000 ) N ;
    - _00006_ sg13g2_buf_2 + PLACED ( 4880 2000 ) N ;
    - _00007_ sg13g2_buf_2 + PLACED ( 5360 2000 ) N ;
    - _00008_ sg13g2_buf_2 + PLACED ( 5840 2000 ) N ;
    - _00009_ sg13g2_buf_2 + PLACED ( 6320 2000 ) N ;
    - _00010_ sg13g2_buf_2 + PLACED ( 6800 2000 ) N ;
    - _00011_ sg13g2_buf_2 + PLACED ( 7280 2000 ) N ;
    - _00012_ sg13g2_buf_2 + PLACED ( 7760 2000 ) N ;
    - _00013_ sg13g2_buf_2 + PLACED ( 8240 2000 ) N ;
    - _00014_ sg13g2_buf_2 + PLACED ( 8720 2000 ) N ;
    - _00015_ sg13g2_buf_2 + PLACED ( 9200 2000 ) N ;
    - _00016_ sg13g2_buf_2 + PLACED ( 9680 2000 ) N ;
    - _00017_ sg13g2_buf_2 + PLACED ( 10160 2000 ) N ;
END COMPONENTS
NETS 0 ;
END NETS
END DESIGN
