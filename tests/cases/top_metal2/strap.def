VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_metal2_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 )
      NEW TopMetal2 10000 + SHAPE STRIPE ( 0 50000 ) ( 100000 50000 ) ;
END SPECIALNETS
END DESIGN
