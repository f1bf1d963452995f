# Small layout for the area report
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN area_small ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 644000 168780 ) ;
ROW ROW_0 CoreSite 10000 10000 FS DO 1300 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 10000 13780 N DO 1300 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 10000 17560 FS DO 1300 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 10000 21340 N DO 1300 BY 1 STEP 480 0 ;
COMPONENTS 14 ;
    - u_core._101_ sg13g2_nand2_2 + PLACED ( 10000 10000 ) FS ;
    - u_core.count_q\[0\]$_DFF_PN0_ sg13g2_sdfrbp_1 + PLACED ( 20000 10000 ) FS ;
    - _5_ sg13g2_tiehi + PLACED ( 40000 10000 ) FS ;
    - hold1 sg13g2_buf_1 + SOURCE TIMING + PLACED ( 50000 10000 ) FS ;
    - hold2 sg13g2_dlygate4sd3_1 + SOURCE TIMING + PLACED ( 60000 10000 ) FS ;
    - hold3 sg13g2_dlygate4sd1_1 + SOURCE TIMING + PLACED ( 70000 10000 ) FS ;
    - rebuffer5 sg13g2_inv_2 + SOURCE TIMING + PLACED ( 80000 10000 ) FS ;
    - load_slew7 sg13g2_buf_2 + SOURCE TIMING + PLACED ( 10000 13780 ) N ;
    - tree_12_0_0 sg13g2_buf_4 + PLACED ( 20000 13780 ) N ;
    - clkbuf_0_clk sg13g2_buf_8 + SOURCE TIMING + PLACED ( 30000 13780 ) N ;
    - pin_buffer_din_0 sg13g2_buf_4 + FIXED ( 40000 13780 ) N ;
    - scan_lockup_0_3 sg13g2_dllrq_1
      + PLACED ( 50000 13780 ) N ;
    - FILLER_0_0 sg13g2_fill_8 + SOURCE DIST + PLACED ( 70000 13780 ) N ;
    - u_sram.u_macro RM_IHPSG13_1P_256x48_c2_bm_bist + FIXED ( 20000 40000 ) N ;
END COMPONENTS
PINS 1 ;
    - din[0] + NET din[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal3 ( -100 -100 ) ( 100 100 )
        + FIXED ( 0 13780 ) N ;
END PINS
NETS 4 ;
    - hold_link ( hold1 X ) ( hold2 A )
      + ROUTED Metal2 ( 50480 11890 ) ( * 12000 )
      NEW Metal2 ( 50480 12000 ) ( 60480 * ) ;
    - hold_out ( hold2 X ) ( u_core.count_q\[0\]$_DFF_PN0_ D ) ;
    - din[0] ( PIN din[0] ) ( pin_buffer_din_0 A ) ;
    - hold_single ( hold3 X )
      ( u_core._101_ A ) ;
END NETS
END DESIGN
