VERSION 5.8 ;
PROPERTYDEFINITIONS
  MACRO width INTEGER ;
END PROPERTYDEFINITIONS
MACRO sram_case
  CLASS BLOCK ;
  SIZE 10.000 BY 5.000 ;
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M4 ;
      RECT 0.096 0.000 9.900 0.096 ;
    END
  END VSS
  PIN addr
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 2.000 0.024 2.024 ;
    END
  END addr
END sram_case
END LIBRARY
