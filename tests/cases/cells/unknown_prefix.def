VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tbm_case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10000 10000 ) ;
COMPONENTS 5 ;
    - _100_ INVx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - hold1 HB1xp67_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
    - rebuffer2 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
    - TAP_TAPCELL_ROW_0_1 TAPCELL_ASAP7_75t_R + FIXED ( 0 1080 ) N ;
    - spare7 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
END COMPONENTS
END DESIGN
