VERSION 5.8 ;
DESIGN empty ;
UNITS DISTANCE MICRONS 1000 ;
END DESIGN
