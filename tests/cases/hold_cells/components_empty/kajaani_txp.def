VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kajaani_txp ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 158004 200340 ) ;
COMPONENTS 0 ;
END COMPONENTS
END DESIGN
