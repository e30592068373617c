VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN line_store ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1210000 164000 ) ;
ROW ROW_0 asap7sc7p5t 0 0 N DO 22407 BY 1 STEP 54 0 ;
ROW ROW_606 asap7sc7p5t 0 163620 FS DO 22407 BY 1 STEP 54 0 ;
COMPONENTS 8 ;
- u_column0 tile_column + FIXED ( 40000 5952 ) N ;
- u_column1 tile_column + FIXED ( 306000 5952 ) N ;
- t0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 81000 ) N ;
- tap0 TAPCELL_ASAP7_75t_R + PLACED ( 12000 81000 ) N ;
- t1 SDFHx1_ASAP7_75t_R + PLACED ( 10000 90180 ) N ;
- p0 SDFHx1_ASAP7_75t_R + PLACED ( 10000 90450 ) FS ;
- tap1 TAPCELL_ASAP7_75t_R + PLACED ( 12000 90180 ) N ;
- tap2 TAPCELL_ASAP7_75t_R + PLACED ( 12000 90450 ) FS ;
END COMPONENTS
PINS 9 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 605000 163958 ) N ;
- pipe1_recon_valid + NET pipe1_recon_valid + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 100000 163958 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 140000 163958 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 141008 163958 ) N ;
- pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M4 ( -42 -12 ) ( 42 12 ) + PLACED ( 42 82012 ) N ;
- scan_in[128] + NET scan_in[128] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 10000 163958 ) N ;
- scan_out[128] + NET scan_out[128] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 11008 163958 ) N ;
- scan_in[143] + NET scan_in[143] + DIRECTION INPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 12016 163958 ) N ;
- scan_out[143] + NET scan_out[143] + DIRECTION OUTPUT + USE SIGNAL
  + PORT + LAYER M5 ( -12 -42 ) ( 12 42 ) + PLACED ( 13024 163958 ) N ;
END PINS
NETS 9 ;
- clk ( PIN clk ) ( t0 CLK ) ( t1 CLK ) ;
- pclk ( PIN pclk ) ( p0 CLK ) ;
- scan_in[128] ( PIN scan_in[128] ) ( t1 SI ) ;
- scan_out[128] ( PIN scan_out[128] ) ( t1 QN ) ( p0 D ) ;
- scan_in[143] ( PIN scan_in[143] ) ( p0 SI ) ;
- scan_out[143] ( PIN scan_out[143] ) ( p0 QN ) ;
- scan_in[0] ( PIN scan_in[0] ) ( t0 SI ) ;
- t0q ( t0 QN ) ( u_column0 scan_in[0] ) ;
- scan_out[0] ( PIN scan_out[0] ) ( u_column0 scan_out[0] ) ;
END NETS
END DESIGN
