VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN one_end ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 6000 2000 ) ;
VIAS 2 ;
    - via1_2_3618_18_1_2_3600_3600 + VIARULE M2_M1 + CUTSIZE 18 18  + LAYERS M1 V1 M2  + CUTSPACING 3582 18  + ENCLOSURE 0 0 2 0  + ROWCOL 1 2  ;
    - VIA23_1_3_36_36 + RECT M2 ( -50 -9 ) ( 50 9 ) + RECT M3 ( -45 -14 ) ( 45 14 ) + RECT V2 ( 27 -9 ) ( 45 9 ) + RECT V2 ( -9 -9 ) ( 9 9 ) + RECT V2 ( -45 -9 ) ( -27 9 ) ;
END VIAS
SPECIALNETS 1 ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M2 18 + SHAPE FOLLOWPIN ( 1000 1000 ) ( 4600 1000 )
      NEW M1 18 + SHAPE FOLLOWPIN ( 1000 1000 ) ( 4600 1000 )
      NEW M1 0 + SHAPE FOLLOWPIN ( 2800 1000 ) via1_2_3618_18_1_2_3600_3600
      NEW M2 0 + SHAPE STRIPE ( 1000 1000 ) VIA23_1_3_36_36 ;
END SPECIALNETS
END DESIGN
