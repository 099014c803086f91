VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 1300000 223560 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 24000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 222210 N DO 24000 BY 1 STEP 54 0 ;

COMPONENTS 11 ;
- u_lane0 tmc_lane + FIXED ( 100000 55080 ) N ;
- u_lane1 tmc_lane + FIXED ( 380000 55080 ) N ;
- u_lane2 tmc_lane + FIXED ( 960000 55080 ) N ;
- u_lane3 tmc_lane + FIXED ( 660000 60000 ) FN ;
- u_srq.u_srq0.u_mem fakeram7_256x256 + FIXED ( 10000 130000 ) N ;
- u_srq.u_srq1.u_mem fakeram7_256x256 + FIXED ( 50000 130000 ) FN ;
- u_bsb.u_bsb0.u_mem fakeram_256x64 + FIXED ( 20000 60000 ) W ;
- channel_buffer BUFx2_ASAP7_75t_R + PLACED ( 378000 100170 ) N ;
- plain_flop DFFHQNx1_ASAP7_75t_R + PLACED ( 200016 1080 ) FS ;
- loose_flop SDFHx1_ASAP7_75t_R + PLACED ( 210006 1080 ) FS ;
- gate ICGx1_ASAP7_75t_R + PLACED ( 220014 1080 ) FS ;
END COMPONENTS

PINS 5 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 20000 12 ) N ;
- ring_in_valid + NET ring_in_valid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 50000 223548 ) N ;
- mrg_tvalid + NET mrg_tvalid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 30000 ) N ;
- tile1_dec_tvalid + NET tile1_dec_tvalid + DIRECTION INPUT + USE SIGNAL
  + LAYER M5 ( -12 -12 ) ( 12 12 ) + PLACED ( 150000 223548 ) N ;
- scan_in[32] + NET scan_in[32] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 12 50000 ) N ;
END PINS

NETS 5 ;
- core_clk ( PIN core_clk ) ( plain_flop CLK ) ( loose_flop CLK ) ( gate CLK ) ;
- ring_in_valid ( PIN ring_in_valid ) ( channel_buffer A ) ;
- mrg_tvalid ( PIN mrg_tvalid ) ( loose_flop QN ) ;
- tile1_dec_tvalid ( PIN tile1_dec_tvalid ) ( plain_flop D ) ;
- scan_in[32] ( PIN scan_in[32] ) ( loose_flop D ) ;
END NETS

END DESIGN
