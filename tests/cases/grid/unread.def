VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN grid_unread_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
VIAS 1 ;
    - via4_5_case + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 220 220  + ROWCOL 1 2 ;
END VIAS
COMPONENTS 1 ;
    - cell_a sg13g2_inv_1 + PLACED ( 10000 0 ) N ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) + USE POWER
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 5000 ) ( 100000 5000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 10000 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 5000 ) via4_5_case
      NEW Metal4 0 + SHAPE STRIPE ( 30000 5000 ) via4_5_lef ;
    - VSS ( PIN VSS ) + USE GROUND
      + ROUTED Metal5 2000 + SHAPE STRIPE ( 0 15000 ) ( 100000 15000 ) ;
END SPECIALNETS
END DESIGN
