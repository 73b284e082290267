VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN top_metal2_unread_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
PINS 1 ;
    - VDD + NET VDD + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -6000 0 ) ( 6000 2000 )
        + FIXED ( 20000 0 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED TopMetal1 10000 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 )
      NEW TopMetal1 0 + SHAPE STRIPE ( 20000 50000 ) TopVia2_case ;
END SPECIALNETS
END DESIGN
