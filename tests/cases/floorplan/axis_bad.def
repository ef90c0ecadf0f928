# ------------------------------------------------------------------
# axis_bad.def                Placed partition with known faults
# ------------------------------------------------------------------
# The gain table is rotated and lies in the south half, a pin sits on
# the north edge, chain 1 is broken, one flop has no scan and the
# supply pins are on Metal5.
# Expected: MISS macro u_gain_ram.u_sram is rotated (W)
# Expected: MISS gain table reaches into the south half
# Expected: MISS pin scan_in[1] on the north edge, wanted south
# Expected: MISS chain 1 forks or stops after third (0 successors)
# Expected: MISS 1 flops without scan, such as plain
# Expected: MISS supply pins on ['Metal5'], wanted TopMetal1
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN axis ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 853920 1073520 ) ;
COMPONENTS 7 ;
    - u_timestamp_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 2000 932770 ) N ;
    - u_gain_ram.u_sram RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 300000 100000 ) W ;
    - first sg13g2_sdfrbpq_1 + PLACED ( 100320 3780 ) N ;
    - second sg13g2_sdfrbpq_1 + PLACED ( 120480 3780 ) N ;
    - third sg13g2_sdfrbpq_1 + PLACED ( 140640 3780 ) N ;
    - stray sg13g2_sdfrbpq_1 + PLACED ( 160800 3780 ) N ;
    - plain sg13g2_dfrbpq_1 + PLACED ( 180960 3780 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT + LAYER Metal5 ( -1000 -1000 ) ( 1000 1000 ) + FIXED ( 400000 500000 ) N ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -130 0 ) ( 130 500 ) + PLACED ( 200160 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -130 0 ) ( 130 500 ) + PLACED ( 210240 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -130 0 ) ( 130 500 ) + PLACED ( 220320 1073520 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -130 0 ) ( 130 500 ) + PLACED ( 230400 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal2 ( -130 0 ) ( 130 500 ) + PLACED ( 240480 0 ) N ;
END PINS
NETS 6 ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SCD ) + USE SIGNAL ;
    - chain_a ( first Q ) ( second SCD ) + USE SIGNAL ;
    - chain_b ( second Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( third SCD ) + USE SIGNAL ;
    - chain_c ( third Q ) + USE SIGNAL ;
    - scan_out[1] ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
