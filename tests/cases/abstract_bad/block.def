VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN block ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 20000 ) ;
BLOCKAGES 2 ;
    - LAYER M7 RECT ( 8000 0 ) ( 16000 20000 ) ;
    - LAYER M7 RECT ( 32000 0 ) ( 40000 20000 ) ;
END BLOCKAGES
END DESIGN
