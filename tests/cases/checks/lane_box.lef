# ==============================================================================
# lane_box.lef   Outline of a small lane block
# ==============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO epm_lane
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 10 BY 10 ;
END epm_lane

END LIBRARY
