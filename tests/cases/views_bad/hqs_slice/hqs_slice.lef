VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
MACRO hqs_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
