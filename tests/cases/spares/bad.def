# ============================================================================
# bad.def : used.def with faults of a metal-only change
# ============================================================================
# Faults: the used spare flop on another clock leaf, the spare inverter
# moved and taking flag with its output left open, the spare mux resized,
# and the spare sedfxtp's DE tied high and its SCD taken from the chain's
# head instead of the spare flop before it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN acq ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 40000 ) ;

COMPONENTS 11 ;
    - clock_leaf_0_buf sky130_fd_sc_hd__clkbuf_4 + PLACED ( 20240 10880 ) N ;
    - clock_leaf_1_buf sky130_fd_sc_hd__clkbuf_4 + PLACED ( 20240 21760 ) N ;
    - u_detect.judge_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 27600 13600 ) FS ;
    - u_detect.flag_q sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 66240 21760 ) N ;
    - spare_west_0_tie sky130_fd_sc_hd__conb_1 + PLACED ( 40020 10880 ) N ;
    - spare_west_0_sdfrtp_1_0 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 41400 10880 ) N ;
    - spare_west_0_sdfrtp_1_1 sky130_fd_sc_hd__sdfrtp_1 + PLACED ( 52900 10880 ) N ;
    - spare_west_0_sedfxtp_1_0 sky130_fd_sc_hd__sedfxtp_1 + PLACED ( 40020 13600 ) FS ;
    - spare_west_0_nand2_1_0 sky130_fd_sc_hd__nand2_1 + PLACED ( 53360 13600 ) FS ;
    - spare_west_0_mux2_1_0 sky130_fd_sc_hd__mux2_2 + PLACED ( 54740 13600 ) FS ;
    - spare_west_0_inv_1_0 sky130_fd_sc_hd__inv_1 + PLACED ( 60720 13600 ) FS ;
END COMPONENTS

PINS 7 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 300 20000 ) N ;
    - core_rst_n + NET core_rst_n + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 300 22000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 300 24000 ) N ;
    - scan_in + NET scan_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 300 26000 ) N ;
    - judge_d + NET u_detect.judge_d + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 300 28000 ) N ;
    - flag_d + NET u_detect.flag_d + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 300 30000 ) N ;
    - lock_flag + NET u_detect.flag + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -300 -300 ) ( 300 300 ) + PLACED ( 99700 20000 ) N ;
END PINS

NETS 16 ;
    - core_clk ( PIN core_clk ) ( clock_leaf_0_buf A ) ( clock_leaf_1_buf A ) + USE CLOCK ;
    - clock_leaf_0 ( clock_leaf_0_buf X ) ( u_detect.judge_q CLK ) ( spare_west_0_sdfrtp_1_1 CLK )
      ( spare_west_0_sedfxtp_1_0 CLK ) + USE CLOCK ;
    - clock_leaf_1 ( clock_leaf_1_buf X ) ( u_detect.flag_q CLK ) ( spare_west_0_sdfrtp_1_0 CLK ) + USE CLOCK ;
    - core_rst_n ( PIN core_rst_n ) ( u_detect.judge_q RESET_B ) ( u_detect.flag_q RESET_B )
      ( spare_west_0_sdfrtp_1_0 RESET_B ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_detect.judge_q SCE ) ( spare_west_0_sdfrtp_1_0 SCE )
      ( spare_west_0_sdfrtp_1_1 SCE ) ( spare_west_0_sedfxtp_1_0 SCE ) ( u_detect.flag_q SCE ) + USE SIGNAL ;
    - scan_in ( PIN scan_in ) ( u_detect.judge_q SCD ) + USE SIGNAL ;
    - u_detect.judge_d ( PIN judge_d ) ( u_detect.judge_q D ) + USE SIGNAL ;
    - u_detect.judge ( u_detect.judge_q Q ) ( spare_west_0_sdfrtp_1_0 SCD ) ( spare_west_0_nand2_1_0 A )
      ( spare_west_0_sedfxtp_1_0 SCD ) + USE SIGNAL ;
    - spare_west_0_sdfrtp_1_0.Q.scan ( spare_west_0_sdfrtp_1_0 Q ) ( spare_west_0_sdfrtp_1_1 SCD )
      ( u_detect.flag_q D ) + USE SIGNAL ;
    - spare_west_0_sdfrtp_1_1.Q.scan ( spare_west_0_sdfrtp_1_1 Q ) + USE SIGNAL ;
    - spare_west_0_sedfxtp_1_0.Q.scan ( spare_west_0_sedfxtp_1_0 Q ) ( u_detect.flag_q SCD ) + USE SIGNAL ;
    - u_detect.flag_d ( PIN flag_d ) + USE SIGNAL ;
    - u_detect.held_n ( spare_west_0_nand2_1_0 Y ) ( spare_west_0_sdfrtp_1_0 D ) + USE SIGNAL ;
    - u_detect.flag ( u_detect.flag_q Q ) ( PIN lock_flag ) ( spare_west_0_nand2_1_0 B )
      ( spare_west_0_inv_1_0 A ) + USE SIGNAL ;
    - spare_west_0_high ( spare_west_0_tie HI ) ( spare_west_0_sdfrtp_1_1 RESET_B ) ( spare_west_0_sedfxtp_1_0 DE ) + USE SIGNAL ;
    - spare_west_0_low ( spare_west_0_tie LO ) ( spare_west_0_sdfrtp_1_1 D )
      ( spare_west_0_sedfxtp_1_0 D ) ( spare_west_0_mux2_1_0 A0 )
      ( spare_west_0_mux2_1_0 A1 ) ( spare_west_0_mux2_1_0 S ) + USE SIGNAL ;
END NETS

END DESIGN
