VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO hpt_slice
  CLASS BLOCK ;
  SIZE 60 BY 60 ;
END hpt_slice

END LIBRARY
