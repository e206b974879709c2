VERSION 5.8 ;
DESIGN flatiron_vtm ;
UNITS DISTANCE MICRONS 1000 ;
COMPONENTS 2 ;
    - u_pad sg13g2_IOPadIn + PLACED ( 0 0 ) N ;
    - u_buf sg13g2_buf_1 + PLACED ( 0 0 ) N ;
END COMPONENTS
END DESIGN
