VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO abstract_block
  FOREIGN abstract_block 0 0 ;
  CLASS BLOCK ;
  SIZE 120 BY 80 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER TopMetal1 ;
        RECT  59.18 78.36 60.82 80 ;
    END
  END clk
  PIN data_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  40.22 0 40.42 0.72 ;
    END
  END data_in[0]
  PIN data_in[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal2 ;
        RECT  41.18 0 41.38 0.72 ;
    END
  END data_in[1]
  PIN data_out
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER Metal3 ;
        RECT  119.28 40.22 120 40.42 ;
    END
  END data_out
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 20 120 30 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER TopMetal2 ;
        RECT  0 50 120 60 ;
    END
  END VSS
  OBS
    LAYER Metal1 ;
     RECT  0 0 120 80 ;
    LAYER Metal2 ;
     RECT  0 0 120 80 ;
    LAYER Metal3 ;
     RECT  0 0 120 80 ;
    LAYER Metal4 ;
     RECT  0 0 120 80 ;
    LAYER Metal5 ;
     RECT  0 0 120 80 ;
    LAYER TopMetal1 ;
     RECT  0 0 120 80 ;
    LAYER TopMetal2 ;
     RECT  0 0 120 80 ;
  END
END abstract_block

END LIBRARY
