# Abstract of the thermal and droop sensor
VERSION 5.7 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO thermal_droop_sensor
  CLASS BLOCK ;
  FOREIGN thermal_droop_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 12.000 BY 16.000 ;
  SYMMETRY X Y ;
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M6 ;
        RECT 0.000 8.000 0.256 8.032 ;
    END
  END CLK
  PIN CTRL[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.440 0.256 5.472 ;
    END
  END CTRL[0]
  PIN CTRL[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 5.952 0.256 5.984 ;
    END
  END CTRL[1]
  PIN CTRL[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.464 0.256 6.496 ;
    END
  END CTRL[2]
  PIN CTRL[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 6.976 0.256 7.008 ;
    END
  END CTRL[3]
  PIN CTRL[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 7.488 0.256 7.520 ;
    END
  END CTRL[4]
  PIN CTRL[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 8.512 0.256 8.544 ;
    END
  END CTRL[5]
  PIN CTRL[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 9.024 0.256 9.056 ;
    END
  END CTRL[6]
  PIN CTRL[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 9.536 0.256 9.568 ;
    END
  END CTRL[7]
  PIN CTRL[8]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 0.000 10.048 0.256 10.080 ;
    END
  END CTRL[8]
  PIN READING[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.744 4.928 12.000 4.960 ;
    END
  END READING[0]
  PIN READING[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.744 5.440 12.000 5.472 ;
    END
  END READING[1]
  PIN READING[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.744 5.952 12.000 5.984 ;
    END
  END READING[2]
  PIN READING[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.744 6.464 12.000 6.496 ;
    END
  END READING[3]
  PIN READING[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.744 6.976 12.000 7.008 ;
    END
  END READING[4]
  PIN READING[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.744 7.488 12.000 7.520 ;
    END
  END READING[5]
  PIN READING[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.744 8.000 12.000 8.032 ;
    END
  END READING[6]
  PIN READING[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.744 8.512 12.000 8.544 ;
    END
  END READING[7]
  PIN READING[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.744 9.024 12.000 9.056 ;
    END
  END READING[8]
  PIN READING[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.744 9.536 12.000 9.568 ;
    END
  END READING[9]
  PIN READING[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.744 10.048 12.000 10.080 ;
    END
  END READING[10]
  PIN READING[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.744 10.560 12.000 10.592 ;
    END
  END READING[11]
  PIN READING[12]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M6 ;
        RECT 11.744 11.072 12.000 11.104 ;
    END
  END READING[12]
  PIN VDD_SENSOR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M7 ;
        RECT 1.856 0.064 2.144 15.936 ;
        RECT 7.872 0.064 8.160 15.936 ;
    END
  END VDD_SENSOR
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M7 ;
        RECT 3.840 0.064 4.128 15.936 ;
        RECT 9.856 0.064 10.144 15.936 ;
    END
  END VSS
  OBS
    LAYER M1 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 12.000 16.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 12.000 16.000 ;
  END
END thermal_droop_sensor

END LIBRARY
