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
NETS 2 ;
    - u_core.u_config_regs.cfg_word\[0\] ( _50001_ Q ) ( _50002_ A ) + USE SIGNAL
      + ROUTED Metal1 ( 1778555 1691340 ) RECT ( 65 -215 95 -80 )
      NEW Metal1 ( 1778540 1691340 ) ( 1781280 * ) ;
    - u_core.u_config_regs.cfg_word\[1\] ( _50003_ X ) ( _50004_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 571200 400000 ) RECT ( -300 -100 300 100 )
      NEW Metal2 ( 571200 400000 ) ( 571200 450000 ) ;
END NETS
END DESIGN
