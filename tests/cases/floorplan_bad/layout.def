VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 350 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_sram fakeregfile_128x64 + FIXED ( 11000 5000 ) FN ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 10800 5400 ) N ;
    - sync DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 540 ) N ;
END COMPONENTS
PINS 6 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 5000 40000 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 1000 40000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 2000 40000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 400 )
        + PLACED ( 3000 40000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 2500 40000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -800 -800 ) ( 800 800 )
        + FIXED ( 10000 20000 ) N ;
END PINS
NETS 6 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ( sync CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( first D ) ( sync D ) + USE SIGNAL ;
    - first_q ( first QN ) ( second D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SIGNAL ;
END NETS
END DESIGN
