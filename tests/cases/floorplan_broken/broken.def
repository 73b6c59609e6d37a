VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tonale_mss ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 200000 100000 ) ;
ROW ROW_0 unithd 10120 10880 N DO 390 BY 1 STEP 460 0 ;
ROW ROW_1 unithd 10120 13600 FS DO 390 BY 1 STEP 460 0 ;
COMPONENTS 2 ;
    - u_first sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 20240 10880 ) N ;
    - u_sync_first sky130_fd_sc_hd__sdfxtp_1 + PLACED ( 40480 13600 ) FS ;
END COMPONENTS
PINS 4 ;
    - vec_valid + NET vec_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met3 ( -300 -300 ) ( 300 300 )
        + PLACED ( 199700 50000 ) N ;
    - clk_vec + NET clk_vec + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met5 ( -800 -800 ) ( 800 800 )
        + PLACED ( 800 50000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 100000 300 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER met2 ( -140 -300 ) ( 140 300 )
        + PLACED ( 110000 300 ) N ;
END PINS
NETS 5 ;
    - vec_valid ( PIN vec_valid ) ( u_first D ) ;
    - clk_vec ( PIN clk_vec ) ( u_first CLK ) ( u_sync_first CLK ) ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SCD ) ;
    - chain_link ( u_first Q ) ( u_sync_first SCD ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_sync_first Q ) ;
END NETS
END DESIGN
