VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 2000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 300 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
- tap TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- fill FILLER_ASAP7_75t_SL + PLACED ( 1188 1080 ) FS ;
- fast_0 INVx2_ASAP7_75t_SL + PLACED ( 2160 1080 ) FS ;
- fast_1 INVx2_ASAP7_75t_SL + PLACED ( 3240 1080 ) FS ;
- fast_2 BUFx2_ASAP7_75t_SL + PLACED ( 4320 1080 ) FS ;
- slow_0 INVx2_ASAP7_75t_R + PLACED ( 5400 1080 ) FS ;
- slow_1 BUFx2_ASAP7_75t_L + PLACED ( 6480 1080 ) FS ;
END COMPONENTS

END DESIGN
