VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mbd
  FOREIGN mbd 0 0 ;
  CLASS BLOCK ;
  SIZE 2549.76 BY 1602.72 ;
  PIN clk_mac
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 3.892350 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 761.99 0.72 762.19 ;
    END
  END clk_mac
  PIN mac_tdata[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 826.67 0.72 826.87 ;
    END
  END mac_tdata[0]
  PIN mac_tdata[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 818.27 0.72 818.47 ;
    END
  END mac_tdata[1]
  PIN mac_tready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 801.47 0.72 801.67 ;
    END
  END mac_tready
  PIN clk_eb
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAGATEAREA 1.450800 LAYER Metal4 ;
    PORT
      LAYER Metal3 ;
        RECT  2401.18 0 2401.38 0.72 ;
    END
  END clk_eb
  PIN eb_modulation[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2549.04 1158.47 2549.76 1158.67 ;
    END
  END eb_modulation[0]
  PIN eb_modulation[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2549.04 1159.31 2549.76 1159.51 ;
    END
  END eb_modulation[1]
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1285.58 0 1285.78 0.72 ;
    END
  END clk_core
  PIN ring_in_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  1123.34 0 1123.54 0.72 ;
    END
  END ring_in_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  35.6 11.12 39.6 1591.6 ;
        RECT  111.2 11.12 115.2 1591.6 ;
    END
  END VDD
  OBS
    LAYER Metal1 ;
      RECT  0 0 2549.76 1602.72 ;
  END
END mbd

END LIBRARY
