VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO mtc_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 158 BY 175 ;
END mtc_slice

END LIBRARY
