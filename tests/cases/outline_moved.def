VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2550240 1598940 ) ;
ROW ROW_0 CoreSite 9600 11340 N DO 5273 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 9600 15120 FS DO 5273 BY 1 STEP 480 0 ;
ROW ROW_416 CoreSite 9600 1583820 N DO 5273 BY 1 STEP 480 0 ;
COMPONENTS 2 ;
    - _00001_ sg13g2_inv_1 + PLACED ( 25000 295000 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + PLACED ( 9600 11340 ) N ;
END COMPONENTS
END DESIGN
