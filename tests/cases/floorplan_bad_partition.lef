VERSION 5.8 ;
MACRO mtna_port
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 52 BY 141 ;
END mtna_port
END LIBRARY
