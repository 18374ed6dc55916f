VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mebsuta_cra
  FOREIGN mebsuta_cra 0 0 ;
  CLASS BLOCK ;
  SIZE 10.8 BY 5.4 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 2.688 0.084 2.712 ;
    END
  END clk_core
  PIN cmd_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 1.344 0.084 1.368 ;
    END
  END cmd_valid
  PIN cmd_ready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  10.716 1.344 10.8 1.368 ;
    END
  END cmd_ready
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  2.0 0.2 3.6 5.2 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  6.0 0.2 7.6 5.2 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 10.8 5.4 ;
  END
END mebsuta_cra
END LIBRARY
