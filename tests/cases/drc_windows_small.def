VERSION 5.8 ;
DESIGN drc_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 25000 12000 ) ;
END DESIGN
