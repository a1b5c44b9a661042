VERSION 5.8 ;
DESIGN pbd ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
