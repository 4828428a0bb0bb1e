VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2549760 1602720 ) ;
ROW ROW_0 CoreSite 9600 11340 N DO 5272 BY 1 STEP 480 0 ;
ROW ROW_417 CoreSite 9600 1587600 FS DO 5272 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - _00001_ sg13g2_inv_1 + PLACED ( 25000 295000 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 9600 11340 ) N ;
END COMPONENTS
END DESIGN
