# ----------------------------------------------------------------------------
# partitions.lef -- outlines of the bank and factorization partitions
# ----------------------------------------------------------------------------
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO asd_bank
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 78.03 BY 58.59 ;
END asd_bank

MACRO asd_factor
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 69.66 BY 147.42 ;
END asd_factor

END LIBRARY
