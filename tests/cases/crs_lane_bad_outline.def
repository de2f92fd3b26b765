VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN crs_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 150000 125000 ) ;
COMPONENTS 0 ;
END COMPONENTS
PINS 0 ;
END PINS
END DESIGN
