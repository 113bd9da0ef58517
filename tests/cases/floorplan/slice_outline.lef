VERSION 5.8 ;
MACRO tbm_slice
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 196.4 BY 113.67 ;
END tbm_slice
END LIBRARY
