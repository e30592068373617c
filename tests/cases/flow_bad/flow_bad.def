VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN flow_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 36000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 0 270 FS DO 740 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 0 540 N DO 740 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 0 810 FS DO 740 BY 1 STEP 54 0 ;
COMPONENTS 4 ;
    - m_a fakeram7_128x64 + PLACED ( 30000 10000 ) S ;
    - m_b fakeram7_128x64 + FIXED ( 25000 5000 ) N ;
    - u_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 2160 0 ) N ;
    - u_inv INVx1_ASAP7_75t_R + PLACED ( 5400 0 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 1000 ) N ;
    - d_in + NET d_in + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 2000 ) N ;
    - q_out + NET q_out + DIRECTION OUTPUT + USE SIGNAL
      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 48000 2000 ) N ;
END PINS
NETS 4 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE SIGNAL ;
    - d_in ( PIN d_in ) ( u_flop D ) + USE SIGNAL ;
    - q ( u_flop QN ) ( u_inv A ) + USE SIGNAL ;
    - q_out ( PIN q_out ) ( u_inv Y ) + USE SIGNAL ;
END NETS
END DESIGN
