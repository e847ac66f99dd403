VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mtna_port ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5400 2700 ) ;
ROW ROW_0 asap7sc7p5t_pg 0 0 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t_pg 0 270 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t_pg 0 540 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t_pg 0 810 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t_pg 0 1080 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t_pg 0 1350 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t_pg 0 1620 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t_pg 0 1890 FS DO 100 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t_pg 0 2160 N DO 100 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t_pg 0 2430 FS DO 100 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - u_first SDFHx1_ASAP7_75t_R + PLACED ( 540 0 ) N ;
    - u_second SDFHx1_ASAP7_75t_R + PLACED ( 1620 270 ) FS ;
    - u_buffer BUFx2_ASAP7_75t_R + PLACED ( 2700 540 ) N ;
    - u_ram fakeram_256x64 + FIXED ( 3000 1000 ) E ;
END COMPONENTS
PINS 5 ;
    - rx_data[0] + NET rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1000 200 ) N ;
    - ibus_in_valid + NET ibus_in_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -200 -12 ) ( 200 12 )
        + FIXED ( 200 1400 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 2000 200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -200 ) ( 12 200 )
        + FIXED ( 3000 200 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INPUT + USE POWER
      + PORT
        + LAYER M6 ( -100 -100 ) ( 100 100 )
        + FIXED ( 5300 1350 ) N ;
END PINS
NETS 4 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_first SI ) + USE SIGNAL ;
    - chain_1 ( u_first QN ) ( u_second SI ) + USE SIGNAL
      + ROUTED M7 ( 600 100 ) ( 1700 * ) ;
    - chain_2 ( u_second QN ) ( u_buffer B ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) + USE SIGNAL ;
END NETS
END DESIGN
