# ============================================================================
# bad.def : small faulty floorplan for check_floorplan.py
# ============================================================================
# Faults: bank_b[2] in the north orientation, bank_a[1] off the macro grid,
# a cell in the gap between bank_a[3] and metric, ddc_i[0] on the west edge,
# and two chains of mixed clocks in place of eight.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3552580 1136960 ) ;
ROW ROW_198 unithd 10120 549440 N DO 7679 BY 1 STEP 460 0 ;
ROW ROW_199 unithd 10120 552160 FS DO 7679 BY 1 STEP 460 0 ;
ROW ROW_200 unithd 10120 554880 N DO 7679 BY 1 STEP 460 0 ;
ROW ROW_201 unithd 10120 557600 FS DO 7679 BY 1 STEP 460 0 ;
COMPONENTS 12 ;
- g_bank\[0\].bank_a.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 49680 688660 ) N ;
- g_bank\[0\].bank_b.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 49680 33160 ) FS ;
- g_bank\[1\].bank_a.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 793040 691660 ) N ;
- g_bank\[1\].bank_b.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 793040 33160 ) FS ;
- g_bank\[2\].bank_a.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1535940 688660 ) N ;
- g_bank\[2\].bank_b.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1535940 33160 ) N ;
- g_bank\[3\].bank_a.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2279300 688660 ) N ;
- g_bank\[3\].bank_b.u_sram sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2279300 33160 ) FS ;
- u_metric.u_sram sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 3022200 693900 ) N ;
- u_sample_cdc.sample_q\[0\] sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 2990000 900000 ) N ;
- u_axi_regs.ready_q sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 100000 600720 ) N ;
- scan_out_gate_0 sky130_fd_sc_hd__and2_2 + PLACED ( 120000 600720 ) N ;
END COMPONENTS
PINS 3 ;
- ddc_i[0] + NET ddc_i[0] + DIRECTION INPUT + USE SIGNAL + LAYER met3 ( -300 -150 ) ( 300 150 ) + PLACED ( 0 600000 ) E ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL + LAYER met3 ( -300 -150 ) ( 300 150 ) + PLACED ( 0 570000 ) E ;
- axi_aclk + NET axi_aclk + DIRECTION INPUT + USE SIGNAL + LAYER met5 ( -300 -150 ) ( 300 150 ) + PLACED ( 0 572000 ) E ;
END PINS
NETS 2 ;
- core_clk ( PIN core_clk ) ( u_axi_regs.ready_q CLK ) ;
- axi_aclk ( PIN axi_aclk ) ( u_sample_cdc.sample_q\[0\] CLK ) ;
END NETS
END DESIGN
