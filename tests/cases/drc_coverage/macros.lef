MACRO buffer_ram
  CLASS BLOCK ;
  SIZE 20.000 BY 20.000 ;
END buffer_ram

MACRO table_ram
  CLASS BLOCK ;
  SIZE 10.000 BY 10.000 ;
END table_ram
