VERSION 5.8 ;
MACRO tlb_banks
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 60 BY 80 ;
END tlb_banks
END LIBRARY
