# Hand-written input of tests/views: the good abstract with res_data[0] on the south edge, not the north
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO seguidilla_attn
  FOREIGN seguidilla_attn 0 0 ;
  CLASS BLOCK ;
  SIZE 20 BY 16 ;
  PIN apb_paddr[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.984 0.084 10.008 ;
    END
  END apb_paddr[0]
  PIN apb_pready
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 9.024 0.084 9.048 ;
    END
  END apb_pready
  PIN apb_psel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 8.064 0.084 8.088 ;
    END
  END apb_psel
  PIN clk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 3.984 0.084 4.008 ;
    END
  END clk
  PIN fill_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.004 0 8.028 0.084 ;
    END
  END fill_data[0]
  PIN fill_data[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  8.964 0 8.988 0.084 ;
    END
  END fill_data[1]
  PIN fill_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  9.924 0 9.948 0.084 ;
    END
  END fill_valid
  PIN pclk
    DIRECTION INPUT ;
    USE CLOCK ;
    PORT
      LAYER M4 ;
        RECT  0 7.104 0.084 7.128 ;
    END
  END pclk
  PIN req_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  10.884 0 10.908 0.084 ;
    END
  END req_valid
  PIN res_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  11.844 0 11.868 0.084 ;
    END
  END res_data[0]
  PIN rst_n
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 6.144 0.084 6.168 ;
    END
  END rst_n
  PIN scan_en
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 5.184 0.084 5.208 ;
    END
  END scan_en
  PIN test_mode
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
        RECT  0 4.704 0.084 4.728 ;
    END
  END test_mode
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER M8 ;
        RECT  2 10 18 11.6 ;
    END
    PORT
      LAYER M9 ;
        RECT  12 2 13.6 14 ;
    END
  END VSS
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M8 ;
        RECT  2 4 18 5.6 ;
    END
    PORT
      LAYER M9 ;
        RECT  6 2 7.6 14 ;
    END
  END VDD
  OBS
    LAYER M1 ;
     RECT  0 0 20 16 ;
    LAYER M4 ;
     RECT  0.5 0.5 20 16 ;
    LAYER M5 ;
     RECT  0 0.5 20 15.5 ;
    LAYER M8 ;
     RECT  0 0 20 3 ;
     RECT  0 6.6 20 9 ;
     RECT  0 12.6 20 16 ;
    LAYER M9 ;
     RECT  0 0 5 16 ;
     RECT  8.6 0 11 16 ;
     RECT  14.6 0 20 16 ;
  END
END seguidilla_attn

END LIBRARY
