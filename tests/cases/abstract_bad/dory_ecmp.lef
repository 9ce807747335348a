# res_valid is on the south edge, res_ready on M4, stat_init_done has no shape, VDD has a strap on M8 and
# VSS joins its M9 strap by a via.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO dory_ecmp
  FOREIGN dory_ecmp 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 10 ;
  PIN clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.988 9.916 10.012 10 ;
    END
  END clk
  PIN req_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  2.988 9.916 3.012 10 ;
    END
  END req_valid
  PIN res_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  13.988 0 14.012 0.084 ;
    END
  END res_valid
  PIN res_ready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  15.916 9.988 16 10 ;
    END
  END res_ready
  PIN stat_init_done
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END stat_init_done
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M9 ;
        RECT  2 1 3.6 9 ;
      LAYER M8 ;
        RECT  1 2 19 3.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M9 ;
        RECT  6 1 7.6 9 ;
      VIA 6.8 5 dory_ecmp_via8_9 ;
    END
  END VSS
  OBS
    LAYER M5 ;
     RECT  0 0 20 10 ;
  END
END dory_ecmp

END LIBRARY
