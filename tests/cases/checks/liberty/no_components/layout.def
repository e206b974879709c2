VERSION 5.8 ;
DESIGN flatiron_vtm ;
END DESIGN
