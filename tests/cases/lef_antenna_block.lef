# ==============================================================================
# lef_antenna_block.lef    Abstract with one missing and one wrong antenna area
# ==============================================================================
# in_b lacks its ANTENNAGATEAREA line (sg13g2_buf_1 A gives 0.1807) and out_y
# states the diffusion area of sg13g2_buf_2 X (0.7068) for its sg13g2_buf_1
# driver (0.7086). in_c also meets a diode, so it carries both areas.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO antenna_case
  CLASS BLOCK ;
  SIZE 40 BY 30 ;
  PIN in_a
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 5.00 1 5.30 ;
    END
  END in_a
  PIN in_b
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.200000 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 10.00 1 10.30 ;
    END
  END in_b
  PIN in_c
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 2.015400 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.213200 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 15.00 1 15.30 ;
    END
  END in_c
  PIN out_y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.706800 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  39 5.00 40 5.30 ;
    END
  END out_y
  PIN out_z
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNADIFFAREA 0.706800 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  39 10.00 40 10.30 ;
    END
  END out_z
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  10 0 12 30 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  20 0 22 30 ;
    END
  END VSS
END antenna_case

END LIBRARY
