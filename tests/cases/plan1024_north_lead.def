# expect: u_stat_power lies 20.10 um from the west edge, planned 40
# stage: floorplan
# outline: plan1024
# Written by make_floorplan_cases.py; edit that script, not this file.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN dwelltrack ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 3432520 1566720 ) ;
TRACKS X 170 DO 10095 STEP 340 LAYER met1 ;
TRACKS Y 170 DO 4608 STEP 340 LAYER met1 ;
TRACKS X 230 DO 7462 STEP 460 LAYER met2 ;
TRACKS Y 230 DO 3405 STEP 460 LAYER met2 ;
TRACKS X 340 DO 5047 STEP 680 LAYER met3 ;
TRACKS Y 340 DO 2304 STEP 680 LAYER met3 ;
TRACKS X 460 DO 3731 STEP 920 LAYER met4 ;
TRACKS Y 460 DO 1702 STEP 920 LAYER met4 ;
TRACKS X 1700 DO 1009 STEP 3400 LAYER met5 ;
TRACKS Y 1700 DO 460 STEP 3400 LAYER met5 ;
COMPONENTS 12 ;
    - u_stat_power.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 30220 1158340 ) N + HALO 20000 20000 20000 20000 ;
    - u_plan_a.u_low.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 550000 1139300 ) N + HALO 20000 20000 20000 20000 ;
    - u_plan_a.u_high.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1273100 1139300 ) N + HALO 20000 20000 20000 20000 ;
    - u_plan_b.u_low.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1996200 1139300 ) N + HALO 20000 20000 20000 20000 ;
    - u_plan_b.u_high.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 2719300 1139300 ) N + HALO 20000 20000 20000 20000 ;
    - u_pattern.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 235060 10880 ) FS + HALO 20000 20000 20000 20000 ;
    - u_log_a.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 958160 70880 ) FS + HALO 20000 20000 20000 20000 ;
    - u_log_b.u_macro sky130_sram_2kbyte_1rw1r_32x512_8 + FIXED ( 1791260 70880 ) FS + HALO 20000 20000 20000 20000 ;
    - u_stat_timing.u_macro sky130_sram_1kbyte_1rw1r_32x256_8 + FIXED ( 2514360 10880 ) FS + HALO 20000 20000 20000 20000 ;
    - first sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1300000 600000 ) N ;
    - second sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 1320000 600000 ) N ;
    - driver sky130_fd_sc_hd__buf_2 + PLACED ( 1340000 600000 ) N ;
END COMPONENTS
PINS 9 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER met5 ( -1350000 -800 ) ( 1350000 800 ) + FIXED ( 1360220 500000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT + LAYER met5 ( -1350000 -800 ) ( 1350000 800 ) + FIXED ( 1360220 500000 ) N ;
    - clk_smp + NET clk_smp + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 1716260 0 ) N ;
    - clk_fab + NET clk_fab + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 1721320 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 1656000 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met2 ( -140 0 ) ( 140 1000 ) + PLACED ( 1776000 0 ) N ;
    - smp_tvalid + NET smp_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 0 ) ( 140 1000 ) + PLACED ( 0 800000 ) N ;
    - rec_tvalid + NET rec_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 0 ) ( 140 1000 ) + PLACED ( 3432520 450000 ) N ;
    - cfg_req + NET cfg_req + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER met3 ( -140 0 ) ( 140 1000 ) + PLACED ( 3432520 700000 ) N ;
END PINS
BLOCKAGES 7 ;
    - PLACEMENT + SOFT RECT ( 510000 1139300 ) ( 550000 1555840 ) ;
    - PLACEMENT + SOFT RECT ( 1233100 1139300 ) ( 1273100 1555840 ) ;
    - PLACEMENT + SOFT RECT ( 1956200 1139300 ) ( 1996200 1555840 ) ;
    - PLACEMENT + SOFT RECT ( 2679300 1139300 ) ( 2719300 1555840 ) ;
    - PLACEMENT + SOFT RECT ( 918160 10880 ) ( 958160 487420 ) ;
    - PLACEMENT + SOFT RECT ( 1641260 70880 ) ( 1791260 487420 ) ;
    - PLACEMENT + SOFT RECT ( 2474360 10880 ) ( 2514360 487420 ) ;
END BLOCKAGES
SPECIALNETS 2 ;
    - VDD ( PIN VDD ) ( * VPWR ) + USE POWER + ROUTED met4 1600 + SHAPE STRIPE ( 20000 20000 ) ( 20000 1480000 ) ;
    - VSS ( PIN VSS ) ( * VGND ) + USE GROUND + ROUTED met4 1600 + SHAPE STRIPE ( 40000 20000 ) ( 40000 1480000 ) ;
END SPECIALNETS
NETS 6 ;
    - clk_smp ( PIN clk_smp ) ( first CLK ) ( second CLK ) + USE SIGNAL ;
    - clk_fab ( PIN clk_fab ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - first_q ( first Q ) ( second D ) ( second SCD ) + USE SIGNAL ;
    - second_q ( second Q ) ( driver A ) + USE SIGNAL ;
    - scan_out[0] ( driver X ) ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
