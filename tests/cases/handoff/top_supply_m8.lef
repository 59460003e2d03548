# ==============================================================================
# top_supply_m8.lef   Top abstract with VDD pins on M8
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO batting_epm
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 38.4 BY 30 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT 0 2.0 38.4 3.6 ;
        RECT 0 11.6 38.4 13.2 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT 6.8 0 8.4 30 ;
        RECT 16.4 0 18.0 30 ;
    END
  END VSS
  OBS
    LAYER M8 ;
      RECT 0 0 38.4 30 ;
  END
END batting_epm

END LIBRARY
