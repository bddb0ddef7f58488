VERSION 5.8 ;

MACRO CELL1
  CLASS CORE ;
  SIZE 1 BY 0.27 ;
END CELL1

MACRO FILL1
  CLASS CORE ;
  SIZE 0.2 BY 0.27 ;
END FILL1

MACRO blk
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 20 ;
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 4.95 19.976 5.05 20 ;
        RECT 4.95 0 5.05 20 ;
        RECT 14.95 0 15.05 20 ;
    END
  END VDD
END blk

END LIBRARY
