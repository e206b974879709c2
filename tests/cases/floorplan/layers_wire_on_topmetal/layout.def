VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flatiron_vtm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2740000 2740000 ) ;
NETS 1 ;
    - u_core.u_rx_bus_if.in_word\[3\] ( _40001_ X ) ( _40002_ A ) + USE SIGNAL
      + ROUTED Metal4 ( 800000 900000 ) ( 800000 950000 ) via4 NEW TopMetal1 ( 800000 950000 ) ( 800000 1200000 ) ;
END NETS
END DESIGN
