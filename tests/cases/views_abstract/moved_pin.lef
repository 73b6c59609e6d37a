# moved_pin.lef : vec_event[0] 5 um north of its place
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO tonale_mss
  FOREIGN tonale_mss 0 0 ;
  CLASS BLOCK ;
  SIZE 100 BY 60 ;
  PIN ahb_hready
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  41.1 59.515 41.24 60 ;
    END
  END ahb_hready
  PIN ahb_hsel
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  40.18 59.515 40.32 60 ;
    END
  END ahb_hsel
  PIN cnv_adc_data[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  99.2 19.91 100 20.21 ;
    END
  END cnv_adc_data[0]
  PIN cnv_dac_data[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  99.2 21.27 100 21.57 ;
    END
  END cnv_dac_data[0]
  PIN scan_in[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  40.18 0 40.32 0.485 ;
    END
  END scan_in[0]
  PIN scan_out[0]
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  41.1 0 41.24 0.485 ;
    END
  END scan_out[0]
  PIN vec_event[0]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 26.27 0.8 26.57 ;
    END
  END vec_event[0]
  PIN vec_event[1]
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 22.63 0.8 22.93 ;
    END
  END vec_event[1]
  PIN vec_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 19.91 0.8 20.21 ;
    END
  END vec_valid
  PIN VGND
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  0 30 1.6 31.6 ;
        RECT  98.4 30 100 31.6 ;
    END
  END VGND
  PIN VPWR
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 10 1.6 11.6 ;
        RECT  98.4 10 100 11.6 ;
    END
  END VPWR
  OBS
    LAYER met1 ;
     RECT  0 0 100 60 ;
    LAYER met2 ;
     RECT  0 0 40.04 0.625 ;
     RECT  40.46 0 40.96 0.625 ;
     RECT  41.38 0 100 0.625 ;
     RECT  0 59.375 40.04 60 ;
     RECT  40.46 59.375 40.96 60 ;
     RECT  41.38 59.375 100 60 ;
     RECT  0 0.625 100 59.375 ;
    LAYER met3 ;
     RECT  0 0 100 19.61 ;
     RECT  1.1 19.61 98.9 20.51 ;
     RECT  0 20.51 100 20.97 ;
     RECT  1.1 20.97 98.9 21.87 ;
     RECT  0 21.87 100 22.33 ;
     RECT  1.1 22.33 100 23.23 ;
     RECT  0 23.23 100 60 ;
    LAYER met4 ;
     RECT  0 0 100 60 ;
    LAYER met5 ;
     RECT  1.6 0 98.4 60 ;
  END
END tonale_mss
END LIBRARY
