VERSION 5.8 ;
MACRO coalescer
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 50 BY 90 ;
END coalescer
END LIBRARY
