VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO mtc_slice
  FOREIGN mtc_slice 0 0 ;
  CLASS BLOCK ;
  SIZE 158 BY 175 ;
  PIN clk_core
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 87.456 0.2 87.48 ;
    END
  END clk_core
  PIN rst_core_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 88.416 0.2 88.44 ;
    END
  END rst_core_n
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M6 ;
        RECT  10 0 11 175 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M6 ;
        RECT  20 0 21 175 ;
    END
  END VSS
END mtc_slice

END LIBRARY
