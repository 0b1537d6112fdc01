# ============================================================================
# bad.def : small routed block for check_abstract.py
# ============================================================================
# Fault: the upper VSS strap stops 5 um short of the east outline, in its
# pin and in its special wiring alike.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 60000 ) ;
COMPONENTS 2 ;
    - u_in sky130_fd_sc_hd__buf_2 + PLACED ( 30000 49640 ) N ;
    - u_clk sky130_fd_sc_hd__clkbuf_4 + PLACED ( 4600 35360 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER met5 ( -50000 -800 ) ( 50000 800 )
        + LAYER met5 ( -50000 -28000 ) ( 50000 -26400 )
        + FIXED ( 50000 40000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER met5 ( -50000 -800 ) ( 50000 800 )
        + LAYER met5 ( -50000 26400 ) ( 45000 28000 )
        + FIXED ( 50000 26400 ) N ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 400 30260 ) N ;
    - ddc_valid + NET ddc_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 30130 59758 ) S ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -400 -150 ) ( 400 150 )
        + PLACED ( 99600 20060 ) N ;
    - sym_valid + NET sym_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -70 -242 ) ( 70 243 )
        + PLACED ( 70150 242 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) + USE POWER
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 40000 ) ( 100000 40000 )
      NEW met5 1600 + SHAPE STRIPE ( 0 12800 ) ( 100000 12800 )
      NEW met4 1600 + SHAPE STRIPE ( 20000 10880 ) ( 20000 49120 )
      NEW met4 0 + SHAPE STRIPE ( 20000 40000 ) via4_1600x1600
      NEW met4 0 + SHAPE STRIPE ( 20000 12800 ) via4_1600x1600 ;
    - VSS ( PIN VSS ) ( * VGND ) + USE GROUND
      + ROUTED met5 1600 + SHAPE STRIPE ( 0 26400 ) ( 100000 26400 )
      NEW met5 1600 + SHAPE STRIPE ( 0 53600 ) ( 95000 53600 )
      NEW met4 1600 + SHAPE STRIPE ( 34000 10880 ) ( 34000 49120 )
      NEW met4 0 + SHAPE STRIPE ( 34000 26400 ) via4_1600x1600 ;
END SPECIALNETS
NETS 4 ;
    - core_clk ( PIN core_clk ) ( u_clk A ) + USE CLOCK
      + ROUTED met3 ( 400 30260 ) ( 5000 * ) M3M4_PR
      NEW met4 ( 5000 30260 ) ( * 35500 ) M3M4_PR ;
    - ddc_valid ( PIN ddc_valid ) ( u_in A ) + USE SIGNAL
      + ROUTED met2 ( 30130 59758 ) ( * 50000 ) M1M2_PR
      NEW met1 ( 30130 50000 ) ( 30400 * ) ;
    - scan_out[7] ( PIN scan_out[7] ) + USE SIGNAL
      + ROUTED met3 ( 99600 20060 ) ( 90000 * ) ;
    - sym_valid ( PIN sym_valid ) + USE SIGNAL
      + ROUTED met2 ( 70150 242 ) ( * 5000 ) ;
END NETS
END DESIGN
