VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ir_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
VIAS 2 ;
    - via4_5_case_2_4 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 195 285 50 285  + ROWCOL 2 4  ;
    - via4_5_case_4_4 + VIARULE via4Array + CUTSIZE 190 190  + LAYERS Metal4 Via4 Metal5  + CUTSPACING 290 290  + ENCLOSURE 195 285 50 285  + ROWCOL 4 4  ;
END VIAS
COMPONENTS 0 ;
END COMPONENTS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED Metal4 2000 + SHAPE STRIPE ( 0 10000 ) ( 100000 10000 )
      NEW Metal5 2200 + SHAPE STRIPE ( 50000 0 ) ( 50000 100000 )
      NEW Metal4 0 + SHAPE STRIPE ( 50000 10000 ) via4_5_case_2_4 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED Metal4 2000 + SHAPE STRIPE ( 0 30000 ) ( 100000 30000 )
      NEW Metal5 2200 + SHAPE STRIPE ( 70000 0 ) ( 70000 100000 )
      NEW Metal4 0 + SHAPE STRIPE ( 70000 30000 ) via4_5_case_4_4 ;
END SPECIALNETS
END DESIGN
