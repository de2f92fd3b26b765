VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crs_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1279584 124200 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
