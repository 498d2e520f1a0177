VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mee_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100386 200880 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 1859 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 1859 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - west_low fakeram_256x128 + FIXED ( 0 16470 ) N ;
    - west_high fakeram_256x128 + FIXED ( 0 100470 ) FN ;
    - east_low fakeram_256x128 + FIXED ( 83666 16470 ) N ;
    - east_high fakeram_256x128 + FIXED ( 83666 100470 ) N ;
    - tag_low fakeram7_64x28 + FIXED ( 0 184470 ) FN ;
    - tag_high fakeram7_64x28 + FIXED ( 20000 190470 ) FN ;
    - near_macro INVx1_ASAP7_75t_L + PLACED ( 17000 50000 ) N ;
    - flop SDFHx1_ASAP7_75t_L + PLACED ( 50000 540 ) N ;
END COMPONENTS
PINS 4 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 50196 200680 ) N ;
    - fab_req_valid + NET fab_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + PLACED ( 30012 200 ) N ;
    - ctl_req_valid + NET ctl_req_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -200 ) ( 12 200 )
        + PLACED ( 30108 200 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -200 ) ( 16 200 )
        + PLACED ( 90012 200680 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( flop CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( flop SI ) + USE SIGNAL ;
    - fab_req_valid ( PIN fab_req_valid ) ( flop D ) + USE SIGNAL ;
END NETS
END DESIGN
