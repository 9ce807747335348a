# outline of the partition, for the GDS case
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO ecmp_bank
  FOREIGN ecmp_bank 0 0 ;
  CLASS BLOCK ;
  SIZE 120.96 BY 140.4 ;
END ecmp_bank

END LIBRARY
