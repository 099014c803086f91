VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 412560 132840 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 7600 BY 1 STEP 54 0 ;
ROW ROW_483 asap7sc7p5t 1080 131490 N DO 7600 BY 1 STEP 54 0 ;

COMPONENTS 8 ;
- u_lb0 fakeram_256x128 + PLACED ( 1080 47520 ) FN ;
- u_lb1 fakeram_256x128 + PLACED ( 394740 47520 ) N ;
- u_edl fakeram_256x64 + PLACED ( 1080 1104 ) FN ;
- u_edr fakeram_256x64 + PLACED ( 394740 1104 ) N ;
- u_rq0 fakeram7_64x256 + PLACED ( 170856 1104 ) N ;
- u_rq1 fakeram7_64x256 + PLACED ( 208440 1104 ) FN ;
- first_flop SDFHx1_ASAP7_75t_R + PLACED ( 100008 70200 ) N ;
- first_buffer BUFx2_ASAP7_75t_R + PLACED ( 100980 70200 ) N ;
END COMPONENTS

END DESIGN
