# deliberate test bug: a power stack lands its M7 pad on the first reserved track and a fill patch covers the third
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN pscch_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
TRACKS X 16 DO 150 STEP 64 LAYER M7 ;
VIAS 1 ;
    - via6_7_1600_54_1_1_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 0 0 11  ;
END VIAS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M6 0 + SHAPE STRIPE ( 80 1000 ) via6_7_1600_54_1_1_78_78
      NEW M7 0 + SHAPE STRIPE ( 80 1000 ) VIA78
      NEW M6 0 + SHAPE STRIPE ( 16 2000 ) via6_7_1600_54_1_1_78_78
      NEW M7 32 + SHAPE DRCFILL ( 400 3000 ) ( 400 3070 ) ;
END SPECIALNETS
NETS 0 ;
END NETS
END DESIGN
