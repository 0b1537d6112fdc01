# ============================================================================
# bad_line.def : DEF with one unreadable pin line for pin_table.py
# ============================================================================
# Fault: sym_valid carries a POLYGON shape, which the script does not read.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3552580 1185920 ) ;
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 609620 ) N ;
    - ddc_valid + NET ddc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 2967690 1185677 ) N ;
    - sym_valid + NET sym_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + POLYGON met2 ( -70 -242 ) ( 70 -242 ) ( 70 243 ) ( -70 243 )
        + PLACED ( 3358690 242 ) N ;
END PINS
END DESIGN
