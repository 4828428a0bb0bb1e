# Test input written for scripts/order_wires.py: tie_order lists its paths out of order but joins; tie_apart has two paths that do not join.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN order_wires_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
NETS 2 ;
    - tie_order ( a L_LO ) ( b A ) + USE SIGNAL
      + ROUTED Metal2 ( 3000 2000 ) RECT ( -100 45 100 565 )
      NEW Metal3 ( 3000 2000 ) ( 5000 * )
      NEW Metal2 ( 1000 2000 ) ( 3000 * )
      NEW Metal2 ( 3000 2000 ) Via2_YX
      NEW Metal2 ( 5000 2000 ) Via2_YX
      NEW Metal1 ( 1000 2000 ) Via1_XY
      NEW Metal1 ( 5000 2000 ) Via1_YY ;
    - tie_apart ( c L_LO ) ( d A ) + USE SIGNAL
      + ROUTED Metal2 ( 1000 6000 ) ( 2000 * )
      NEW Metal2 ( 7000 6000 ) ( 8000 * )
      NEW Metal1 ( 1000 6000 ) Via1_XY
      NEW Metal1 ( 8000 6000 ) Via1_YY ;
END NETS
END DESIGN
