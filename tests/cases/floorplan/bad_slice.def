VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tbm_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 FS DO 1825 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 N DO 1825 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 FS DO 1825 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_table fakeregfile_64x64 + FIRM ( 40000 40000 ) S ;
    - u_first SDFHx1_ASAP7_75t_R + PLACED ( 1080 540 ) FS ;
    - u_second SDFHx1_ASAP7_75t_R + PLACED ( 5400 540 ) FS ;
    - u_plain DFFHQNx1_ASAP7_75t_R + PLACED ( 10800 810 ) N ;
    - u_tap TAPCELL_ASAP7_75t_R + FIXED ( 540 1080 ) FS ;
END COMPONENTS
PINS 6 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + PLACED ( 50000 99700 ) N ;
    - frame_data[0] + NET frame_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + PLACED ( 20000 300 ) N ;
    - rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + PLACED ( 30000 99700 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 -300 ) ( 16 300 )
        + PLACED ( 51000 99700 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL ;
    - ring_clk + NET ring_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -300 ) ( 12 300 )
        + PLACED ( 52000 99700 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( u_first CLK ) ( u_plain CLK ) + USE SIGNAL ;
    - ring_clk ( PIN ring_clk ) ( u_second CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) + USE SIGNAL ;
    - link ( u_first QN ) ( u_second SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_second QN ) + USE SIGNAL ;
    - frame_data[0] ( PIN frame_data[0] ) ( u_plain D ) + USE SIGNAL
      + ROUTED M8 ( 20000 300 ) ( 20000 5000 ) ;
END NETS
END DESIGN
