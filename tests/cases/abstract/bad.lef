# ============================================================================
# bad.lef : faulty abstract of bad.def for check_abstract.py
# ============================================================================
# Faults: ddc_valid on met3, sym_valid moved 0.46 um east, core_clk given
# as an output, scan_out[7] left out, no SYMMETRY, met4 obstructed over the
# west half alone, and met5 obstructions over the east end of the upper
# VDD strap and over the gap east of the upper VSS strap.
VERSION 5.8 ;
BUSBITCHARS "[]" ;
DIVIDERCHAR "/" ;
UNITS
    DATABASE MICRONS 1000 ;
END UNITS

MACRO acq
  FOREIGN acq 0 0 ;
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 100 BY 60 ;
  PIN core_clk
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  0 30.11 0.8 30.41 ;
    END
  END core_clk
  PIN ddc_valid
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        RECT  30.06 59.515 30.2 60 ;
    END
  END ddc_valid
  PIN sym_valid
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER met2 ;
        RECT  70.54 0 70.68 0.485 ;
    END
  END sym_valid
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER met5 ;
        RECT  0 39.2 100 40.8 ;
        RECT  0 12 100 13.6 ;
    END
  END VDD
  PIN VSS
    DIRECTION INOUT ;
    USE GROUND ;
    PORT
      LAYER met5 ;
        RECT  0 25.6 100 27.2 ;
        RECT  0 52.8 95 54.4 ;
    END
  END VSS
  OBS
    LAYER li1 ;
     RECT  0 0 100 60 ;
    LAYER met1 ;
     RECT  0 0 100 60 ;
    LAYER met2 ;
     RECT  0 0 100 60 ;
    LAYER met3 ;
     RECT  0 0 100 60 ;
    LAYER met4 ;
     RECT  0 0 50 60 ;
    LAYER met5 ;
     RECT  90 38 100 42 ;
     RECT  96 52 99 55 ;
  END
END acq
END LIBRARY
