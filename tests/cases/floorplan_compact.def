VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mbd ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2355840 1474200 ) ;
ROW ROW_0 CoreSite 9600 11340 N DO 4868 BY 1 STEP 480 0 ;
ROW ROW_383 CoreSite 9600 1459080 FS DO 4868 BY 1 STEP 480 0 ;
COMPONENTS 18 ;
    - u_ingress.u_sram_high.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 9600 400000 ) FS ;
    - u_ingress.u_sram_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 9600 699770 ) N ;
    - u_packet_buffer.u_bank3.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 775090 250000 ) FS ;
    - u_packet_buffer.u_bank2.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 775090 521340 ) N ;
    - u_packet_buffer.u_bank1.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 775090 732680 ) FS ;
    - u_packet_buffer.u_bank0.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( 775090 1004020 ) N ;
    - u_egress_eb.u_sram_high.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1660750 850000 ) FS ;
    - u_egress_eb.u_sram_low.u_macro RM_IHPSG13_2P_512x32_c2_bm_bist + FIXED ( 1660750 1149770 ) N ;
    - u_egress_s6.u_sram_high.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1643410 200000 ) FS ;
    - u_egress_s6.u_sram_low.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1643410 376970 ) N ;
    - u_ingress.held_data\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 20000 660000 ) N ;
    - u_packet_buffer.bank_output\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 780000 960000 ) N ;
    - rebuffer1 sg13g2_buf_1 + PLACED ( 800000 970000 ) N ;
    - u_packet_buffer.bank_output\[1\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 1000000 1260000 ) N ;
    - u_egress_s6.held_data\[0\]$_DFF_P_ sg13g2_dfrbpq_1 + PLACED ( 1450000 180000 ) N ;
    - u_clocking.u_core_clock_mux.u_cell sg13g2_mux2_1 + PLACED ( 300000 150000 ) N ;
    - u_clocking.u_s6_clock_mux.u_cell sg13g2_mux2_1 + PLACED ( 320000 150000 ) N ;
    - spare_g00_sdfrbpq_0 sg13g2_sdfrbpq_1 + PLACED ( 300000 100000 ) N ;
END COMPONENTS
PINS 7 ;
    - mac_tkeep[0] + NET mac_tkeep[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 760000 ) N ;
    - mac_tdata[61] + NET mac_tdata[61] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 360 759160 ) N ;
    - s6_frame_start + NET s6_frame_start + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2355480 366450 ) N ;
    - s6_modulation[0] + NET s6_modulation[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -360 -100 ) ( 360 100 )
        + PLACED ( 2355480 367290 ) N ;
    - rst_ring_n + NET rst_ring_n + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 989040 360 ) N ;
    - ring_in_data[9] + NET ring_in_data[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal2 ( -100 -360 ) ( 100 360 )
        + PLACED ( 1074480 360 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -2000 -700000 ) ( 2000 700000 )
        + PLACED ( 500000 737100 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD ( PIN VDD ) ( * VDD )
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 9600 11340 ) ( 2346240 11340 )
      NEW Metal5 1600 + SHAPE STRIPE ( 9600 100000 ) ( 2346240 100000 )
      NEW TopMetal1 4000 + SHAPE STRIPE ( 500000 37100 ) ( 500000 1437100 )
      + USE POWER ;
END SPECIALNETS
NETS 7 ;
    - ingress_read_0 ( u_ingress.u_sram_low.u_macro B_DOUT[0] ) ( u_ingress.held_data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - bank0_read_0 ( u_packet_buffer.u_bank0.u_macro A_DOUT[0] ) ( u_packet_buffer.bank_output\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - bank0_read_1 ( u_packet_buffer.u_bank0.u_macro A_DOUT[1] ) ( rebuffer1 A ) + USE SIGNAL ;
    - bank0_far_1 ( rebuffer1 X ) ( u_packet_buffer.bank_output\[1\]$_DFF_P_ D ) + USE SIGNAL ;
    - s6_read_0 ( u_egress_s6.u_sram_low.u_macro B_DOUT[0] ) ( u_egress_s6.held_data\[0\]$_DFF_P_ D ) + USE SIGNAL ;
    - clk_core_muxed ( u_clocking.u_core_clock_mux.u_cell X ) ( u_packet_buffer.u_bank0.u_macro A_CLK )
      ( u_ingress.u_sram_low.u_macro B_CLK ) + USE CLOCK ;
    - clk_s6_muxed ( u_clocking.u_s6_clock_mux.u_cell X ) ( u_egress_s6.u_sram_low.u_macro B_CLK ) + USE CLOCK ;
END NETS
END DESIGN
