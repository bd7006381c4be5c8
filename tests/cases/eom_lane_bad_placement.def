VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN eom_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 4320 2700 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 40 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 40 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - count_q DFFHQNx1_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - count_scan SDFHx1_ASAP7_75t_SL + PLACED ( 2160 1080 ) N ;
    - next_sum FAx1_ASAP7_75t_SL + PLACED ( 1080 1350 ) FS ;
    - tap_0 TAPCELL_ASAP7_75t_R + FIXED ( 3510 1350 ) FS ;
END COMPONENTS
PINS 3 ;
    - ctl_arm + NET ctl_arm + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 2016 42 ) N ;
    - mon_valid + NET mon_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M6 ( -16 -42 ) ( 16 42 )
        + PLACED ( 2400 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3000 2658 ) N ;
END PINS
NETS 4 ;
    - ctl_arm ( PIN ctl_arm ) ( count_q D ) + USE SIGNAL ;
    - mon_valid ( PIN mon_valid ) ( count_scan D ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( count_scan SE ) + USE SIGNAL ;
    - sum ( count_q QN ) ( next_sum A ) + USE SIGNAL ;
END NETS
END DESIGN
