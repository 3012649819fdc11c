VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO rre_part
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 114.21 BY 201.42 ;
END rre_part

END LIBRARY
