0,/^      LAYER Metal5 ;/s//      LAYER Metal9 ;/
