# ============================================================================
# no_pins.def : DEF without a PINS section for pin_table.py
# ============================================================================
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3552580 1185920 ) ;
ROW ROW_1_1 unithd 10120 13600 FS DO 42 BY 1 STEP 460 0 ;
COMPONENTS 1 ;
    - u_core_rst.stage1_q sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1500000 600000 ) N ;
END COMPONENTS
NETS 1 ;
    - core_clk ( u_core_rst.stage1_q CLK ) + USE SIGNAL ;
END NETS
END DESIGN
