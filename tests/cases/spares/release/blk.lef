VERSION 5.8 ;
MACRO blk
  CLASS BLOCK ;
  SIZE 10 BY 10 ;
  PIN a
    DIRECTION INPUT ;
    PORT
      LAYER M4 ;
        RECT  0 1 0.024 1.1 ;
    END
  END a
  PIN b
    DIRECTION OUTPUT ;
    PORT
      LAYER M4 ;
        RECT  0 2 0.024 2.1 ;
    END
  END b
  OBS
    LAYER M1 ;
     RECT  0 0.877 9.8 9.2 ;
  END
END blk
END LIBRARY
