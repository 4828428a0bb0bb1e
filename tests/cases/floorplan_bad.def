VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1600000 1600000 ) ;
ROW ROW_0 CoreSite 10080 11340 N DO 3300 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10080 1580760 FS DO 3300 BY 1 STEP 480 0 ;
COMPONENTS 3 ;
    - u_ingress.u_sram_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 20000 300000 ) N ;
    - u_ingress.u_sram_high.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 20000 700001 ) E ;
    - _00001_ sg13g2_inv_1 + PLACED ( 25000 295000 ) N ;
END COMPONENTS
PINS 3 ;
    - mac_tvalid + NET mac_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 800000 1599640 ) N ;
    - eb_tready + NET eb_tready + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER TopMetal2 ( -360 -100 ) ( 360 100 )
        + PLACED ( 1599640 400000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal2 ( -1000 -1000 ) ( 1000 1000 )
        + PLACED ( 500000 500000 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( * VDD )
      + ROUTED TopMetal2 2000 + SHAPE STRIPE ( 0 500000 ) ( 1600000 500000 )
      + USE POWER ;
END SPECIALNETS
NETS 2 ;
    - mac_tvalid ( PIN mac_tvalid ) ( _00001_ A ) + USE SIGNAL ;
    - eb_tready ( PIN eb_tready ) + USE SIGNAL ;
END NETS
END DESIGN
