VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 400000 100000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 7000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 98650 N DO 7000 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
- u_window.u_lb0.u_mem fakeram_256x128 + PLACED ( 360000 10000 ) N ;
- u_window.u_lb1.u_mem fakeram_256x128 + PLACED ( 1080 10000 ) N ;
- u_edl.u_mem fakeram_256x64 + PLACED ( 20000 1080 ) N ;
- u_edr.u_mem fakeram_256x64 + PLACED ( 300000 1080 ) FN ;
- u_rq0.u_mem fakeram7_64x256 + PLACED ( 100000 40000 ) N ;
- u_rq1.u_mem fakeram7_64x256 + PLACED ( 140000 40000 ) N ;
- plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 200016 1080 ) FS ;
- loose_flop SDFHx1_ASAP7_75t_R + PLACED ( 17000 1080 ) FS ;
END COMPONENTS

PINS 4 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 50000 ) N ;
- dec_tdata[0] + NET dec_tdata[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 200000 12 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 250000 12 ) N ;
- rec_valid + NET rec_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 100000 99988 ) N ;
END PINS

NETS 4 ;
- core_clk ( PIN core_clk ) ( plain_flop CLK ) ( loose_flop CLK ) ;
- dec_tdata[0] ( PIN dec_tdata[0] ) ( plain_flop D ) ;
- scan_in[0] ( PIN scan_in[0] ) ( loose_flop D ) ;
- rec_valid ( PIN rec_valid ) ( loose_flop QN ) ;
END NETS

END DESIGN
