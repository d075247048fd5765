VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 20000 ) ;
VIAS 1 ;
    - via4_5_2000_440_1_2 + VIARULE via4Array + CUTSIZE 190 190 + LAYERS Metal4 Via4 Metal5 + CUTSPACING 220 220 + ENCLOSURE 5 50 50 5 + ROWCOL 1 2 ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal5 440 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW Metal4 2000 + SHAPE STRIPE ( 50000 0 ) ( 50000 20000 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 10000 ) via4_5_2000_440_1_2 ;
END SPECIALNETS
END DESIGN
