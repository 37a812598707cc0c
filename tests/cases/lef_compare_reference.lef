# ==============================================================================
# lef_compare_reference.lef    Small abstract that the LEF comparison starts from
# ==============================================================================
# The straps repeat every 75.6 um with VSS 37.8 um left of VDD, as in the
# block's grid, so VDD moved by 37.8 um lies on VSS's tracks.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO compare_case
  FOREIGN compare_case 0 0 ;
  CLASS BLOCK ;
  SIZE 200 BY 150 ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 1.450800 LAYER Metal4 ;
    ANTENNAMAXAREACAR 2.941274 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 13.103116 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.074649 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  120.33 0 120.63 1 ;
    END
  END core_clk
  PIN core_rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.180700 LAYER Metal4 ;
    ANTENNAMAXAREACAR 20.653847 LAYER Metal4 ;
    ANTENNAMAXSIDEAREACAR 94.853349 LAYER Metal4 ;
    ANTENNAMAXCUTCAR 0.599336 LAYER Via4 ;
    PORT
      LAYER Metal4 ;
        RECT  131.85 0 132.15 1 ;
    END
  END core_rst_n
  PIN s_raw_tvalid
    DIRECTION INPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 0.021000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 0.274500 LAYER Metal3 ;
    ANTENNAMODEL OXIDE1 ;
    ANTENNAGATEAREA 0.314600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  0 62.79 1 63.09 ;
    END
  END s_raw_tvalid
  PIN m_luma_tvalid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    ANTENNAPARTIALMETALAREA 1.941000 LAYER Metal3 ;
    ANTENNAPARTIALMETALSIDEAREA 8.914500 LAYER Metal3 ;
    ANTENNADIFFAREA 0.708600 LAYER Metal3 ;
    PORT
      LAYER Metal3 ;
        RECT  199 77.91 200 78.21 ;
    END
  END m_luma_tvalid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  135.98 11.12 138.18 138.44 ;
        RECT  60.38 11.12 62.58 138.44 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  173.78 11.12 175.98 138.44 ;
        RECT  98.18 11.12 100.38 138.44 ;
        RECT  22.58 11.12 24.78 138.44 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0.000 0.000 200.000 120.000 ;
     RECT  0.000 120.000 160.000 150.000 ;
    LAYER Metal2 ;
     RECT  0.000 0.000 200.000 120.000 ;
     RECT  0.000 120.000 160.000 150.000 ;
    LAYER Metal3 ;
     RECT  0.000 0.000 200.000 120.000 ;
     RECT  0.000 120.000 160.000 150.000 ;
    LAYER Metal4 ;
     RECT  0.000 0.000 200.000 120.000 ;
     RECT  0.000 120.000 160.000 150.000 ;
    LAYER Metal5 ;
     RECT  0.000 0.000 200.000 120.000 ;
     RECT  0.000 120.000 160.000 150.000 ;
    LAYER TopMetal1 ;
     RECT  0 0 200 150 ;
  END
END compare_case
END LIBRARY
