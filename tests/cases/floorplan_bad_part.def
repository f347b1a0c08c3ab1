# Partition floorplan that breaks its targets on purpose: the middle SRAM
# is mirrored with its pins away from the logic, a buffer sits in an SRAM
# keep-out, the clock pin is on the north edge, the supply pin is on
# Metal1, and nothing is placed or stitched.  scripts/check_floorplan.tcl
# must reject it.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN xtc_part ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2433600 994140 ) ;
ROW ROW_0 CoreSite 960 0 N DO 5066 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 960 990360 FS DO 5066 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - sram0 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 11520 357440 ) N ;
    - sram1 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 816000 357440 ) FS ;
    - sram2 RM_IHPSG13_1P_2048x64_c2_bm_bist + FIXED ( 1620480 357440 ) N ;
    - buffer0 sg13g2_buf_1 + PLACED ( 1000320 351540 ) N ;
END COMPONENTS
PINS 7 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -200 -800 ) ( 200 0 ) + PLACED ( 1216800 994140 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -200 0 ) ( 200 800 ) + PLACED ( 1230240 0 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -200 0 ) ( 200 800 ) + PLACED ( 1231200 0 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal4 ( -200 0 ) ( 200 800 ) + PLACED ( 1232160 0 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + LAYER Metal4 ( -200 0 ) ( 200 800 ) + PLACED ( 1233120 0 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + LAYER Metal4 ( -200 0 ) ( 200 800 ) + PLACED ( 1234080 0 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + LAYER Metal1 ( -220 -220 ) ( 220 220 ) + FIXED ( 960 1890 ) N ;
END PINS
SPECIALNETS 1 ;
    - VDD + USE POWER ;
END SPECIALNETS
NETS 6 ;
    - clk ( PIN clk ) ;
    - scan_en ( PIN scan_en ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
END NETS
END DESIGN
