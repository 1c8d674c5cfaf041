VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO bfd_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 216.216 BY 146.88 ;
END bfd_slice

END LIBRARY
