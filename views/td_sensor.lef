# ============================================================================
# td_sensor.lef        Abstract of the thermal and droop sensor
# ============================================================================

VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;

MACRO td_sensor
  CLASS BLOCK ;
  FOREIGN td_sensor 0 0 ;
  ORIGIN 0 0 ;
  SIZE 24.000 BY 14.000 ;
  SYMMETRY X Y ;

  PIN alarm
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.444 13.968 6.540 13.992 ;
    END
  END alarm

  PIN code[11]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 6.924 13.968 7.020 13.992 ;
    END
  END code[11]

  PIN code[10]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 7.404 13.968 7.500 13.992 ;
    END
  END code[10]

  PIN code[9]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 7.884 13.968 7.980 13.992 ;
    END
  END code[9]

  PIN code[8]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.364 13.968 8.460 13.992 ;
    END
  END code[8]

  PIN code[7]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 8.844 13.968 8.940 13.992 ;
    END
  END code[7]

  PIN code[6]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.324 13.968 9.420 13.992 ;
    END
  END code[6]

  PIN code[5]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 9.804 13.968 9.900 13.992 ;
    END
  END code[5]

  PIN code[4]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.284 13.968 10.380 13.992 ;
    END
  END code[4]

  PIN code[3]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 10.764 13.968 10.860 13.992 ;
    END
  END code[3]

  PIN code[2]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.244 13.968 11.340 13.992 ;
    END
  END code[2]

  PIN code[1]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 11.724 13.968 11.820 13.992 ;
    END
  END code[1]

  PIN code[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 12.204 13.968 12.300 13.992 ;
    END
  END code[0]

  PIN code_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 12.684 13.968 12.780 13.992 ;
    END
  END code_valid

  PIN ref_clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT 13.164 13.968 13.260 13.992 ;
    END
  END ref_clk

  PIN enable
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 13.644 13.968 13.740 13.992 ;
    END
  END enable

  PIN config[7]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 14.124 13.968 14.220 13.992 ;
    END
  END config[7]

  PIN config[6]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 14.604 13.968 14.700 13.992 ;
    END
  END config[6]

  PIN config[5]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 15.084 13.968 15.180 13.992 ;
    END
  END config[5]

  PIN config[4]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 15.564 13.968 15.660 13.992 ;
    END
  END config[4]

  PIN config[3]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 16.044 13.968 16.140 13.992 ;
    END
  END config[3]

  PIN config[2]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 16.524 13.968 16.620 13.992 ;
    END
  END config[2]

  PIN config[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 17.004 13.968 17.100 13.992 ;
    END
  END config[1]

  PIN config[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT 17.484 13.968 17.580 13.992 ;
    END
  END config[0]

  PIN VDD_SNS
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M5 ;
        RECT 0.912 0.400 1.512 13.200 ;
        RECT 5.712 0.400 6.312 13.200 ;
        RECT 10.512 0.400 11.112 13.200 ;
        RECT 15.312 0.400 15.912 13.200 ;
        RECT 20.112 0.400 20.712 13.200 ;
    END
  END VDD_SNS

  PIN VSS_SNS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M5 ;
        RECT 3.312 0.400 3.912 13.200 ;
        RECT 8.112 0.400 8.712 13.200 ;
        RECT 12.912 0.400 13.512 13.200 ;
        RECT 17.712 0.400 18.312 13.200 ;
        RECT 22.512 0.400 23.112 13.200 ;
    END
  END VSS_SNS

  OBS
    LAYER M1 ;
      RECT 0.000 0.000 24.000 14.000 ;
    LAYER M2 ;
      RECT 0.000 0.000 24.000 14.000 ;
    LAYER M3 ;
      RECT 0.000 0.000 24.000 14.000 ;
    LAYER M4 ;
      RECT 0.000 0.000 24.000 13.920 ;
      RECT 0.000 13.920 6.396 14.000 ;
      RECT 6.588 13.920 6.876 14.000 ;
      RECT 7.068 13.920 7.356 14.000 ;
      RECT 7.548 13.920 7.836 14.000 ;
      RECT 8.028 13.920 8.316 14.000 ;
      RECT 8.508 13.920 8.796 14.000 ;
      RECT 8.988 13.920 9.276 14.000 ;
      RECT 9.468 13.920 9.756 14.000 ;
      RECT 9.948 13.920 10.236 14.000 ;
      RECT 10.428 13.920 10.716 14.000 ;
      RECT 10.908 13.920 11.196 14.000 ;
      RECT 11.388 13.920 11.676 14.000 ;
      RECT 11.868 13.920 12.156 14.000 ;
      RECT 12.348 13.920 12.636 14.000 ;
      RECT 12.828 13.920 13.116 14.000 ;
      RECT 13.308 13.920 13.596 14.000 ;
      RECT 13.788 13.920 14.076 14.000 ;
      RECT 14.268 13.920 14.556 14.000 ;
      RECT 14.748 13.920 15.036 14.000 ;
      RECT 15.228 13.920 15.516 14.000 ;
      RECT 15.708 13.920 15.996 14.000 ;
      RECT 16.188 13.920 16.476 14.000 ;
      RECT 16.668 13.920 16.956 14.000 ;
      RECT 17.148 13.920 17.436 14.000 ;
      RECT 17.628 13.920 24.000 14.000 ;
    LAYER M5 ;
      RECT 0.000 0.000 24.000 0.352 ;
      RECT 0.000 0.352 0.864 13.248 ;
      RECT 1.560 0.352 3.264 13.248 ;
      RECT 3.960 0.352 5.664 13.248 ;
      RECT 6.360 0.352 8.064 13.248 ;
      RECT 8.760 0.352 10.464 13.248 ;
      RECT 11.160 0.352 12.864 13.248 ;
      RECT 13.560 0.352 15.264 13.248 ;
      RECT 15.960 0.352 17.664 13.248 ;
      RECT 18.360 0.352 20.064 13.248 ;
      RECT 20.760 0.352 22.464 13.248 ;
      RECT 23.160 0.352 24.000 13.248 ;
      RECT 0.000 13.248 24.000 13.872 ;
      RECT 0.000 13.872 6.396 14.000 ;
      RECT 6.588 13.872 6.876 14.000 ;
      RECT 7.068 13.872 7.356 14.000 ;
      RECT 7.548 13.872 7.836 14.000 ;
      RECT 8.028 13.872 8.316 14.000 ;
      RECT 8.508 13.872 8.796 14.000 ;
      RECT 8.988 13.872 9.276 14.000 ;
      RECT 9.468 13.872 9.756 14.000 ;
      RECT 9.948 13.872 10.236 14.000 ;
      RECT 10.428 13.872 10.716 14.000 ;
      RECT 10.908 13.872 11.196 14.000 ;
      RECT 11.388 13.872 11.676 14.000 ;
      RECT 11.868 13.872 12.156 14.000 ;
      RECT 12.348 13.872 12.636 14.000 ;
      RECT 12.828 13.872 13.116 14.000 ;
      RECT 13.308 13.872 13.596 14.000 ;
      RECT 13.788 13.872 14.076 14.000 ;
      RECT 14.268 13.872 14.556 14.000 ;
      RECT 14.748 13.872 15.036 14.000 ;
      RECT 15.228 13.872 15.516 14.000 ;
      RECT 15.708 13.872 15.996 14.000 ;
      RECT 16.188 13.872 16.476 14.000 ;
      RECT 16.668 13.872 16.956 14.000 ;
      RECT 17.148 13.872 17.436 14.000 ;
      RECT 17.628 13.872 24.000 14.000 ;
  END
END td_sensor

END LIBRARY
