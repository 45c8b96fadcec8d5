# expect: die width over height 1.737, planned 1.3 to 1.7
# stage: floorplan
# outline: compact
# Written by make_floorplan_cases.py; edit that script, not this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dwelltrack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2487220 1432000 ) ;
TRACKS X 170 DO 7315 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 4211 STEP 340 LAYER met1 ;
TRACKS X 230 DO 5407 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 3113 STEP 460 LAYER met2 ;
TRACKS X 340 DO 3657 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 2105 STEP 680 LAYER met3 ;
TRACKS X 460 DO 2703 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 1556 STEP 920 LAYER met4 ;
TRACKS X 1700 DO 731 STEP 3400 LAYER met5 ;
TRACKS Y 1700 DO 421 STEP 3400 LAYER met5 ;
COMPONENTS 16 ;
    - u_pattern.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 178940 1082180 ) N + HALO 20000 20000 20000 20000 ;
    - u_plan_a.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 902040 1082180 ) N + HALO 20000 20000 20000 20000 ;
    - u_plan_b.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1625140 1082180 ) N + HALO 20000 20000 20000 20000 ;
    - u_stat_power.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 10120 10880 ) FS + HALO 20000 20000 20000 20000 ;
    - u_log_a.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 510740 70880 ) FS + HALO 20000 20000 20000 20000 ;
    - u_log_b.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1293840 70880 ) FS + HALO 20000 20000 20000 20000 ;
    - u_stat_timing.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 1997320 10880 ) FS + HALO 20000 20000 20000 20000 ;
    - flop0 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1100000 600000 ) N ;
    - flop1 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1120000 600000 ) N ;
    - flop2 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1140000 600000 ) N ;
    - flop3 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1160000 600000 ) N ;
    - flop4 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1180000 600000 ) N ;
    - flop5 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1200000 600000 ) N ;
    - flop6 sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1220000 600000 ) N ;
    - driver0 sky130_fd_sc_hd__buf_2 + PLACED ( 1300000 600000 ) N ;
    - driver1 sky130_fd_sc_hd__buf_2 + PLACED ( 1320000 600000 ) N ;
END COMPONENTS
PINS 11 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER met5 ( -1350000 -800 ) ( 1350000 800 ) + FIXED ( 1360220 500000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER met5 ( -1350000 -800 ) ( 1350000 800 ) + FIXED ( 1360220 500000 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 1243540 0 ) N ;
    - clk_fab + NET clk_fab + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 1248140 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 1150000 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 1160000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 1330000 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 1340000 0 ) N ;
    - smp_tvalid + NET smp_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 0 ) ( 140 1000 ) + PLACED ( 0 800000 ) N ;
    - rec_tvalid + NET rec_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 0 ) ( 140 1000 ) + PLACED ( 2487220 450000 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 0 ) ( 140 1000 ) + PLACED ( 2487220 700000 ) N ;
END PINS
BLOCKAGES 5 ;
    - PLACEMENT + SOFT RECT ( 489900 10880 ) ( 510740 487420 ) ;
    - PLACEMENT + SOFT RECT ( 862040 1082180 ) ( 902040 1498720 ) ;
    - PLACEMENT + SOFT RECT ( 1193840 70880 ) ( 1293840 487420 ) ;
    - PLACEMENT + SOFT RECT ( 1585140 1082180 ) ( 1625140 1498720 ) ;
    - PLACEMENT + SOFT RECT ( 1976940 10880 ) ( 1997320 487420 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) + USE POWER + ROUTED met4 1600 + SHAPE STRIPE ( 20000 20000 ) ( 20000 1480000 ) ;
    - VSS ( PIN VSS ) ( * VGND ) + USE GROUND + ROUTED met4 1600 + SHAPE STRIPE ( 40000 20000 ) ( 40000 1480000 ) ;
END SPECIALNETS
NETS 13 ;
    - clk_smp ( PIN clk_smp ) ( flop0 CLK ) ( flop1 CLK ) ( flop2 CLK ) ( flop3 CLK ) ( flop4 CLK ) ( flop5 CLK ) ( flop6 CLK ) + USE SIGNAL ;
    - clk_fab ( PIN clk_fab ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop0 SCD ) + USE SIGNAL ;
    - q0 ( flop0 Q ) ( flop1 SCD ) + USE SIGNAL ;
    - q1 ( flop1 Q ) ( flop2 SCD ) + USE SIGNAL ;
    - q2 ( flop2 Q ) ( flop3 SCD ) + USE SIGNAL ;
    - q3 ( flop3 Q ) ( flop4 SCD ) + USE SIGNAL ;
    - q4 ( flop4 Q ) ( flop5 SCD ) + USE SIGNAL ;
    - q5 ( flop5 Q ) ( driver0 A ) + USE SIGNAL ;
    - scan_out[0] ( driver0 X ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( flop6 SCD ) + USE SIGNAL ;
    - q6 ( flop6 Q ) ( driver1 A ) + USE SIGNAL ;
    - scan_out[1] ( driver1 X ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
