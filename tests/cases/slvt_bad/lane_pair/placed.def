VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN lane_pair ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1080 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 1350 FS DO 1800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1000 1620 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1000 1890 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 10 ;
    - cell_0 INVx1_ASAP7_75t_SL + PLACED ( 1000 1080 ) N ;
    - cell_1 INVx1_ASAP7_75t_SL + PLACED ( 3000 1080 ) N ;
    - cell_2 INVx1_ASAP7_75t_SL + PLACED ( 5000 1080 ) N ;
    - cell_3 INVx1_ASAP7_75t_SL + PLACED ( 7000 1080 ) N ;
    - cell_4 INVx1_ASAP7_75t_L + PLACED ( 9000 1080 ) N ;
    - cell_5 INVx1_ASAP7_75t_L + PLACED ( 11000 1080 ) N ;
    - cell_6 INVx1_ASAP7_75t_L + PLACED ( 13000 1080 ) N ;
    - cell_7 INVx1_ASAP7_75t_L + PLACED ( 15000 1080 ) N ;
    - cell_8 INVx1_ASAP7_75t_L + PLACED ( 17000 1080 ) N ;
    - cell_9 INVx1_ASAP7_75t_L + PLACED ( 19000 1080 ) N ;
END COMPONENTS
END DESIGN
