# ============================================================================
# unparsed.lef : abstract with a pin shape that check_abstract.py cannot read
# ============================================================================
# Fault: core_clk is drawn as a POLYGON, which the check does not read, so
# it must stop rather than pass the pin.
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
  SYMMETRY Y ;
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER met3 ;
        POLYGON  0 30.11 0.8 30.11 0.8 30.41 0 30.41 ;
    END
  END core_clk
END acq
END LIBRARY
