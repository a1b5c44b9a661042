VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 48 BY 20 ;
  OBS
    LAYER M6 ;
     RECT  0 0 48 20 ;
    LAYER M7 ;
     RECT  0 0 8 20 ;
     RECT  16 0 32 20 ;
  END
END block
END LIBRARY
