# A 20 by 10 um tile with twelve broadcast lane pins on its south edge
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO lpm_tile
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20.000 BY 10.000 ;
  PIN probe_word[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 9.988 0.000 10.012 0.240 ;
    END
  END probe_word[0]
  PIN probe_word[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.180 0.000 10.204 0.240 ;
    END
  END probe_word[1]
  PIN probe_word[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.372 0.000 10.396 0.240 ;
    END
  END probe_word[2]
  PIN probe_word[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.564 0.000 10.588 0.240 ;
    END
  END probe_word[3]
  PIN probe_word[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.756 0.000 10.780 0.240 ;
    END
  END probe_word[4]
  PIN probe_word[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 10.948 0.000 10.972 0.240 ;
    END
  END probe_word[5]
  PIN probe_word[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.140 0.000 11.164 0.240 ;
    END
  END probe_word[6]
  PIN probe_word[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.332 0.000 11.356 0.240 ;
    END
  END probe_word[7]
  PIN probe_word[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.524 0.000 11.548 0.240 ;
    END
  END probe_word[8]
  PIN probe_word[9]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.716 0.000 11.740 0.240 ;
    END
  END probe_word[9]
  PIN probe_word[10]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 11.908 0.000 11.932 0.240 ;
    END
  END probe_word[10]
  PIN probe_word[11]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT 12.100 0.000 12.124 0.240 ;
    END
  END probe_word[11]
END lpm_tile

END LIBRARY
