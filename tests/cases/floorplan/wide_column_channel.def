VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tbm_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 422976 592380 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 7792 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
    - u_slice_0 tbm_slice + FIRM ( 10176 2970 ) N ;
    - u_slice_1 tbm_slice + FIRM ( 10176 128520 ) N ;
    - u_slice_2 tbm_slice + FIRM ( 10176 349920 ) FS ;
    - u_slice_3 tbm_slice + FIRM ( 10176 475470 ) FS ;
    - u_slice_4 tbm_slice + FIRM ( 219076 475470 ) FS ;
    - u_slice_5 tbm_slice + FIRM ( 219076 349920 ) FS ;
    - u_slice_6 tbm_slice + FIRM ( 219076 128520 ) N ;
    - u_slice_7 tbm_slice + FIRM ( 219076 2970 ) N ;
END COMPONENTS
PINS 0 ;
END PINS
NETS 0 ;
END NETS
END DESIGN
