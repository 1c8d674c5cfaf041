VERSION 5.8 ;
MACRO small_ram
  CLASS BLOCK ;
  SIZE 10.000 BY 8.000 ;
END small_ram
END LIBRARY
