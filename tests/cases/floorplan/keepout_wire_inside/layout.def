VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flatiron_vtm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2740000 2740000 ) ;
ROW ROW_0_5 CoreSite 2364000 366660 N DO 10 BY 1 STEP 480 0 ;
ROW ROW_53_1 CoreSite 371040 567000 FS DO 416 BY 1 STEP 480 0 ;
ROW ROW_528_1 CoreSite 371040 2362500 N DO 9 BY 1 STEP 480 0 ;
BLOCKAGES 26 ;
    - LAYER Metal1 RECT ( 371040 366660 ) ( 571040 566660 ) ;
    - LAYER Metal2 RECT ( 371040 366660 ) ( 571040 566660 ) ;
    - LAYER Metal3 RECT ( 371040 366660 ) ( 571040 566660 ) ;
    - LAYER Metal4 RECT ( 371040 366660 ) ( 571040 566660 ) ;
    - LAYER Metal5 RECT ( 371040 366660 ) ( 571040 566660 ) ;
    - LAYER TopMetal1 RECT ( 371040 366660 ) ( 571040 566660 ) ;
    - LAYER TopMetal2 RECT ( 371040 366660 ) ( 571040 566660 ) ;
    - PLACEMENT + SOFT RECT ( 355680 1998310 ) ( 415680 2221060 ) ;
    - PLACEMENT RECT ( 371040 366660 ) ( 571040 566660 ) ;
    - PLACEMENT + SOFT RECT ( 551040 505210 ) ( 611040 731740 ) ;
    - PLACEMENT + SOFT RECT ( 966720 788710 ) ( 1026720 947200 ) ;
    - PLACEMENT + SOFT RECT ( 966720 1252570 ) ( 1026720 1476400 ) ;
    - PLACEMENT + SOFT RECT ( 966720 1781770 ) ( 1026720 1941340 ) ;
    - PLACEMENT + SOFT RECT ( 1118510 1781770 ) ( 1178510 1941340 ) ;
    - PLACEMENT + SOFT RECT ( 1118510 1998310 ) ( 1178510 2221060 ) ;
    - PLACEMENT + SOFT RECT ( 1313870 505210 ) ( 1373870 731740 ) ;
    - PLACEMENT + SOFT RECT ( 1313870 788710 ) ( 1373870 947200 ) ;
    - PLACEMENT + SOFT RECT ( 1560960 505210 ) ( 1620960 731740 ) ;
    - PLACEMENT + SOFT RECT ( 1560960 788710 ) ( 1620960 947200 ) ;
    - PLACEMENT + SOFT RECT ( 1560960 1781770 ) ( 1620960 1941340 ) ;
    - PLACEMENT + SOFT RECT ( 1560960 1998310 ) ( 1620960 2221060 ) ;
    - PLACEMENT + SOFT RECT ( 1712210 788710 ) ( 1772210 947200 ) ;
    - PLACEMENT + SOFT RECT ( 1712210 1252570 ) ( 1772210 1476400 ) ;
    - PLACEMENT + SOFT RECT ( 1712210 1781770 ) ( 1772210 1941340 ) ;
    - PLACEMENT + SOFT RECT ( 2323790 505210 ) ( 2383790 731740 ) ;
    - PLACEMENT + SOFT RECT ( 2323790 1998310 ) ( 2383790 2221060 ) ;
END BLOCKAGES
NETS 1 ;
    - u_core.u_config_regs.cfg_word\[0\] ( _50001_ X ) ( _50002_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 650000 480000 ) ( 650000 500000 ) via2 NEW Metal3 ( 650000 500000 ) ( 540000 500000 ) ;
END NETS
END DESIGN
