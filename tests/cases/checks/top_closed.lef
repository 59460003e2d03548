# ==============================================================================
# top_closed.lef Top abstract with M7 closed everywhere
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO batting_epm
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 88.704 BY 30 ;
  OBS
    LAYER M7 ;
      RECT 0 0 88.704 30 ;
  END
END batting_epm

END LIBRARY
