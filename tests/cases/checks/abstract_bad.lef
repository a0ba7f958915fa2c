# bad abstract for checks/abstract_lef.py: the notch under OVERLAP and Metal5, clk_demod on the west edge, sb_valid on Metal3
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO baguala_fec
  FOREIGN baguala_fec 0 0 ;
  CLASS BLOCK ;
  SIZE 3499.2 BY 2478 ;
  PIN clk_demod
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1229.24 2 1229.44 ;
    END
  END clk_demod
  PIN clk_fec
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  0 1238.48 2 1238.68 ;
    END
  END clk_fec
  PIN sb_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  2889.62 1363 2889.82 1365 ;
    END
  END sb_valid
  PIN msc_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  3215.42 0 3215.62 2 ;
    END
  END msc_valid
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal1 ;
        RECT  17.3 3.56 19.5 2472.34 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal1 ;
        RECT  55.1 3.56 57.3 2472.34 ;
    END
  END VDD
  OBS
    LAYER OVERLAP ;
      RECT 0 0 3499.2 2478 ;
    LAYER Metal1 ;
      RECT 0 0 3499.2 1365 ;
      RECT 0 1365 2097.6 2478 ;
    LAYER Metal5 ;
      RECT 0 0 3499.2 2478 ;
  END
END baguala_fec
END LIBRARY
