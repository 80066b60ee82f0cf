VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN close_lines ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
SPECIALNETS 2 ;
    - VDD + USE POWER
      + ROUTED TopMetal2 10000 + SHAPE RING ( 50000 100000 ) ( 250000 100000 )
      ;
    - VSS + USE GROUND
      + ROUTED TopMetal2 4000 + SHAPE STRIPE ( 100000 110000 ) ( 180000 110000 )
      ;
END SPECIALNETS
END DESIGN
