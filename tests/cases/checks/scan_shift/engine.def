VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sqm_engine ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 120000 20000 ) ;
ROW ROW_0 CoreSite 0 0 N DO 250 BY 1 STEP 480 0 ;
COMPONENTS 6 ;
    - f00 sg13g2_sdfrbpq_1 + PLACED ( 0 0 ) N ;
    - f01 sg13g2_sdfrbpq_1 + PLACED ( 20160 0 ) N ;
    - f02 sg13g2_sdfrbpq_1 + PLACED ( 40320 0 ) N ;
    - f10 sg13g2_sdfrbpq_1 + PLACED ( 60480 0 ) N ;
    - f11 sg13g2_sdfrbpq_1 + PLACED ( 80640 0 ) N ;
    - f12 sg13g2_sdfrbpq_1 + PLACED ( 100800 0 ) N ;
END COMPONENTS
PINS 4 ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 10000 20000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 70000 20000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 50000 20000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER Metal4 ( -100 -360 ) ( 100 360 ) + PLACED ( 110000 20000 ) N ;
END PINS
NETS 8 ;
    - scan_in[0] ( PIN scan_in[0] ) ( f00 SCD ) + USE SIGNAL ;
    - q00 ( f00 Q ) ( f01 SCD ) + USE SIGNAL ;
    - q01 ( f01 Q ) ( f02 SCD ) + USE SIGNAL ;
    - scan_out[0] ( f02 Q ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_in[1] ( PIN scan_in[1] ) ( f10 SCD ) + USE SIGNAL ;
    - q10 ( f10 Q ) ( f11 SCD ) + USE SIGNAL ;
    - q11 ( f11 Q ) ( f12 SCD ) + USE SIGNAL ;
    - scan_out[1] ( f12 Q ) ( PIN scan_out[1] ) + USE SIGNAL ;
END NETS
END DESIGN
