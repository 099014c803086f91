VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN slow_chain ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 14040 12420 ) ;
ROW ROW_0 asap7sc7p5t 1080 1080 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 FS DO 220 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 N DO 220 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 FS DO 220 BY 1 STEP 54 0 ;
TRACKS X 116 DO 174 STEP 80 LAYER Pad ;
TRACKS Y 116 DO 154 STEP 80 LAYER Pad ;
TRACKS X 116 DO 174 STEP 80 LAYER M9 ;
TRACKS Y 116 DO 154 STEP 80 LAYER M9 ;
TRACKS X 116 DO 174 STEP 80 LAYER M8 ;
TRACKS Y 116 DO 154 STEP 80 LAYER M8 ;
TRACKS X 16 DO 219 STEP 64 LAYER M7 ;
TRACKS Y 16 DO 194 STEP 64 LAYER M7 ;
TRACKS X 60 DO 291 STEP 48 LAYER M6 ;
TRACKS Y 16 DO 194 STEP 64 LAYER M6 ;
TRACKS X 12 DO 293 STEP 48 LAYER M5 ;
TRACKS Y 12 DO 259 STEP 48 LAYER M5 ;
TRACKS X 45 DO 389 STEP 36 LAYER M4 ;
TRACKS Y 12 DO 259 STEP 48 LAYER M4 ;
TRACKS X 9 DO 390 STEP 36 LAYER M3 ;
TRACKS Y 9 DO 345 STEP 36 LAYER M3 ;
TRACKS X 9 DO 390 STEP 36 LAYER M2 ;
TRACKS X 9 DO 390 STEP 36 LAYER M2 ;
TRACKS X 9 DO 390 STEP 36 LAYER M2 ;
TRACKS X 9 DO 390 STEP 36 LAYER M2 ;
TRACKS X 9 DO 390 STEP 36 LAYER M2 ;
TRACKS X 9 DO 390 STEP 36 LAYER M2 ;
TRACKS X 9 DO 390 STEP 36 LAYER M2 ;
TRACKS Y 45 DO 46 STEP 270 LAYER M2 ;
TRACKS Y 81 DO 46 STEP 270 LAYER M2 ;
TRACKS Y 117 DO 46 STEP 270 LAYER M2 ;
TRACKS Y 153 DO 46 STEP 270 LAYER M2 ;
TRACKS Y 189 DO 46 STEP 270 LAYER M2 ;
TRACKS Y 225 DO 46 STEP 270 LAYER M2 ;
TRACKS Y 270 DO 45 STEP 270 LAYER M2 ;
TRACKS X 9 DO 390 STEP 36 LAYER M1 ;
TRACKS Y 9 DO 345 STEP 36 LAYER M1 ;
GCELLGRID X 0 DO 24 STEP 570 ;
GCELLGRID Y 0 DO 21 STEP 570 ;
COMPONENTS 51 ;
    - clock_buffer BUFx4_ASAP7_75t_R + PLACED ( 5832 11070 ) FS ;
    - first_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 6210 11070 ) FS ;
    - last_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 6102 10530 ) FS ;
    - stage_0 BUFx2_ASAP7_75t_R + PLACED ( 7236 10800 ) N ;
    - stage_1 BUFx2_ASAP7_75t_R + PLACED ( 7506 10800 ) N ;
    - stage_10 BUFx2_ASAP7_75t_R + PLACED ( 7830 8910 ) FS ;
    - stage_11 BUFx2_ASAP7_75t_R + PLACED ( 7560 8910 ) FS ;
    - stage_12 BUFx2_ASAP7_75t_R + PLACED ( 7722 8370 ) FS ;
    - stage_13 BUFx2_ASAP7_75t_R + PLACED ( 7452 8370 ) FS ;
    - stage_14 BUFx2_ASAP7_75t_R + PLACED ( 7398 8100 ) N ;
    - stage_15 BUFx2_ASAP7_75t_R + PLACED ( 7128 8370 ) FS ;
    - stage_16 BUFx2_ASAP7_75t_R + PLACED ( 6858 8370 ) FS ;
    - stage_17 BUFx2_ASAP7_75t_R + PLACED ( 6588 8100 ) N ;
    - stage_18 BUFx2_ASAP7_75t_R + PLACED ( 6858 8100 ) N ;
    - stage_19 BUFx2_ASAP7_75t_R + PLACED ( 7074 7830 ) FS ;
    - stage_2 BUFx2_ASAP7_75t_R + PLACED ( 7398 10530 ) FS ;
    - stage_20 BUFx2_ASAP7_75t_R + PLACED ( 7182 7560 ) N ;
    - stage_21 BUFx2_ASAP7_75t_R + PLACED ( 7128 7290 ) FS ;
    - stage_22 BUFx2_ASAP7_75t_R + PLACED ( 6858 7290 ) FS ;
    - stage_23 BUFx2_ASAP7_75t_R + PLACED ( 6588 7290 ) FS ;
    - stage_24 BUFx2_ASAP7_75t_R + PLACED ( 6588 7560 ) N ;
    - stage_25 BUFx2_ASAP7_75t_R + PLACED ( 6318 7560 ) N ;
    - stage_26 BUFx2_ASAP7_75t_R + PLACED ( 6156 7290 ) FS ;
    - stage_27 BUFx2_ASAP7_75t_R + PLACED ( 5994 7560 ) N ;
    - stage_28 BUFx2_ASAP7_75t_R + PLACED ( 5724 7560 ) N ;
    - stage_29 BUFx2_ASAP7_75t_R + PLACED ( 5832 7830 ) FS ;
    - stage_3 BUFx2_ASAP7_75t_R + PLACED ( 7344 10260 ) N ;
    - stage_30 BUFx2_ASAP7_75t_R + PLACED ( 5832 8100 ) N ;
    - stage_31 BUFx2_ASAP7_75t_R + PLACED ( 6102 8100 ) N ;
    - stage_32 BUFx2_ASAP7_75t_R + PLACED ( 6102 8370 ) FS ;
    - stage_33 BUFx2_ASAP7_75t_R + PLACED ( 6372 8370 ) FS ;
    - stage_34 BUFx2_ASAP7_75t_R + PLACED ( 6102 8910 ) FS ;
    - stage_35 BUFx2_ASAP7_75t_R + PLACED ( 6372 8910 ) FS ;
    - stage_36 BUFx2_ASAP7_75t_R + PLACED ( 6426 9180 ) N ;
    - stage_37 BUFx2_ASAP7_75t_R + PLACED ( 6696 8910 ) FS ;
    - stage_38 BUFx2_ASAP7_75t_R + PLACED ( 6966 8910 ) FS ;
    - stage_39 BUFx2_ASAP7_75t_R + PLACED ( 6912 9180 ) N ;
    - stage_4 BUFx2_ASAP7_75t_R + PLACED ( 7236 9990 ) FS ;
    - stage_40 BUFx2_ASAP7_75t_R + PLACED ( 6858 9450 ) FS ;
    - stage_41 BUFx2_ASAP7_75t_R + PLACED ( 6804 9720 ) N ;
    - stage_42 BUFx2_ASAP7_75t_R + PLACED ( 6696 9990 ) FS ;
    - stage_43 BUFx2_ASAP7_75t_R + PLACED ( 6480 9720 ) N ;
    - stage_44 BUFx2_ASAP7_75t_R + PLACED ( 6210 9720 ) N ;
    - stage_45 BUFx2_ASAP7_75t_R + PLACED ( 5940 9720 ) N ;
    - stage_46 BUFx2_ASAP7_75t_R + PLACED ( 5940 9990 ) FS ;
    - stage_47 BUFx2_ASAP7_75t_R + PLACED ( 6048 10260 ) N ;
    - stage_5 BUFx2_ASAP7_75t_R + PLACED ( 7506 9990 ) FS ;
    - stage_6 BUFx2_ASAP7_75t_R + PLACED ( 7452 9720 ) N ;
    - stage_7 BUFx2_ASAP7_75t_R + PLACED ( 7506 9450 ) FS ;
    - stage_8 BUFx2_ASAP7_75t_R + PLACED ( 7506 9180 ) N ;
    - stage_9 BUFx2_ASAP7_75t_R + PLACED ( 7776 9180 ) N ;
END COMPONENTS
PINS 3 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 5964 12378 ) N ;
    - d + NET d + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 6636 12378 ) N ;
    - q + NET q + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 7308 12378 ) N ;
END PINS
NETS 53 ;
    - chain[0] ( stage_1 A ) ( stage_0 Y ) + USE SIGNAL
      + ROUTED M2 ( 7533 10881 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 7533 10845 ) ( * 10881 )
      NEW M2 ( 7479 10845 ) ( 7533 * )
      NEW M2 ( 7533 10881 ) VIA23
      NEW M2 ( 7533 10845 ) VIA23
      NEW M1 ( 7533 10881 ) VIA12
      NEW M1 ( 7479 10845 ) VIA12 ;
    - chain[10] ( stage_11 A ) ( stage_10 Y ) + USE SIGNAL
      + ROUTED M2 ( 7587 9099 ) ( 8073 * )
      NEW M1 ( 8073 9099 ) VIA12
      NEW M1 ( 7587 9099 ) VIA12 ;
    - chain[11] ( stage_12 A ) ( stage_11 Y ) + USE SIGNAL
      + ROUTED M2 ( 7749 8523 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 7749 8523 ) ( * 8955 )
      NEW M2 ( 7749 8955 ) ( 7803 * )
      NEW M2 ( 7749 8955 ) VIA23
      NEW M2 ( 7749 8523 ) VIA23
      NEW M1 ( 7803 8955 ) VIA12
      NEW M1 ( 7749 8523 ) VIA12 ;
    - chain[12] ( stage_13 A ) ( stage_12 Y ) + USE SIGNAL
      + ROUTED M2 ( 7479 8559 ) ( 7965 * )
      NEW M1 ( 7965 8559 ) VIA12
      NEW M1 ( 7479 8559 ) VIA12 ;
    - chain[13] ( stage_14 A ) ( stage_13 Y ) + USE SIGNAL
      + ROUTED M3 ( 7533 8289 ) ( * 8415 )
      NEW M2 ( 7533 8415 ) ( 7695 * )
      NEW M2 ( 7425 8289 ) ( 7533 * )
      NEW M2 ( 7533 8415 ) VIA23
      NEW M2 ( 7533 8289 ) VIA23
      NEW M1 ( 7695 8415 ) VIA12
      NEW M1 ( 7425 8289 ) VIA12 ;
    - chain[14] ( stage_15 A ) ( stage_14 Y ) + USE SIGNAL
      + ROUTED M3 ( 7425 8325 ) ( * 8451 )
      NEW M2 ( 7155 8451 ) ( 7425 * )
      NEW M2 ( 7425 8325 ) ( 7641 * )
      NEW M2 ( 7425 8451 ) VIA23
      NEW M2 ( 7425 8325 ) VIA23
      NEW M1 ( 7155 8451 ) VIA12
      NEW M1 ( 7641 8325 ) VIA12 ;
    - chain[15] ( stage_16 A ) ( stage_15 Y ) + USE SIGNAL
      + ROUTED M2 ( 6885 8559 ) ( 7371 * )
      NEW M1 ( 7371 8559 ) VIA12
      NEW M1 ( 6885 8559 ) VIA12 ;
    - chain[16] ( stage_17 A ) ( stage_16 Y ) + USE SIGNAL
      + ROUTED M2 ( 7101 8415 ) RECT ( 5 -9 41 9 ) 
      NEW M3 ( 6669 8289 ) ( * 8415 )
      NEW M2 ( 6669 8415 ) ( 7101 * )
      NEW M2 ( 6615 8289 ) ( 6669 * )
      NEW M2 ( 6669 8415 ) VIA23
      NEW M2 ( 6669 8289 ) VIA23
      NEW M1 ( 7101 8415 ) VIA12
      NEW M1 ( 6615 8289 ) VIA12 ;
    - chain[17] ( stage_18 A ) ( stage_17 Y ) + USE SIGNAL
      + ROUTED M2 ( 6885 8181 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 6885 8145 ) ( * 8181 )
      NEW M2 ( 6831 8145 ) ( 6885 * )
      NEW M2 ( 6885 8181 ) VIA23
      NEW M2 ( 6885 8145 ) VIA23
      NEW M1 ( 6885 8181 ) VIA12
      NEW M1 ( 6831 8145 ) VIA12 ;
    - chain[18] ( stage_19 A ) ( stage_18 Y ) + USE SIGNAL
      + ROUTED M2 ( 7101 8145 ) RECT ( 5 -9 23 9 ) 
      NEW M2 ( 7101 8019 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 7101 8019 ) ( * 8145 )
      NEW M2 ( 7101 8145 ) VIA23
      NEW M2 ( 7101 8019 ) VIA23
      NEW M1 ( 7101 8145 ) VIA12
      NEW M1 ( 7101 8019 ) VIA12 ;
    - chain[19] ( stage_20 A ) ( stage_19 Y ) + USE SIGNAL
      + ROUTED M2 ( 7209 7749 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 7209 7749 ) ( * 7875 )
      NEW M2 ( 7209 7875 ) ( 7317 * )
      NEW M2 ( 7209 7875 ) VIA23
      NEW M2 ( 7209 7749 ) VIA23
      NEW M1 ( 7317 7875 ) VIA12
      NEW M1 ( 7209 7749 ) VIA12 ;
    - chain[1] ( stage_2 A ) ( stage_1 Y ) + USE SIGNAL
      + ROUTED M3 ( 7605 10719 ) ( * 10845 )
      NEW M2 ( 7605 10845 ) ( 7749 * )
      NEW M2 ( 7425 10719 ) ( 7605 * )
      NEW M2 ( 7605 10845 ) VIA23
      NEW M2 ( 7605 10719 ) VIA23
      NEW M1 ( 7749 10845 ) VIA12
      NEW M1 ( 7425 10719 ) VIA12 ;
    - chain[20] ( stage_21 A ) ( stage_20 Y ) + USE SIGNAL
      + ROUTED M2 ( 7155 7443 ) RECT ( -41 -9 -5 9 ) 
      NEW M3 ( 7173 7443 ) ( * 7605 )
      NEW M2 ( 7173 7605 ) ( 7425 * )
      NEW M2 ( 7155 7443 ) ( 7173 * )
      NEW M2 ( 7173 7605 ) VIA23
      NEW M2 ( 7173 7443 ) VIA23
      NEW M1 ( 7425 7605 ) VIA12
      NEW M1 ( 7155 7443 ) VIA12 ;
    - chain[21] ( stage_22 A ) ( stage_21 Y ) + USE SIGNAL
      + ROUTED M2 ( 6885 7479 ) ( 7371 * )
      NEW M1 ( 7371 7479 ) VIA12
      NEW M1 ( 6885 7479 ) VIA12 ;
    - chain[22] ( stage_23 A ) ( stage_22 Y ) + USE SIGNAL
      + ROUTED M2 ( 6615 7407 ) ( 7101 * )
      NEW M1 ( 7101 7407 ) VIA12
      NEW M1 ( 6615 7407 ) VIA12 ;
    - chain[23] ( stage_24 A ) ( stage_23 Y ) + USE SIGNAL
      + ROUTED M2 ( 6831 7443 ) RECT ( 5 -9 41 9 ) 
      NEW M3 ( 6633 7443 ) ( * 7641 )
      NEW M2 ( 6615 7641 ) ( 6633 * )
      NEW M2 ( 6633 7443 ) ( 6831 * )
      NEW M2 ( 6633 7641 ) VIA23
      NEW M2 ( 6633 7443 ) VIA23
      NEW M1 ( 6615 7641 ) VIA12
      NEW M1 ( 6831 7443 ) VIA12 ;
    - chain[24] ( stage_25 A ) ( stage_24 Y ) + USE SIGNAL
      + ROUTED M2 ( 6345 7749 ) ( 6831 * )
      NEW M1 ( 6831 7749 ) VIA12
      NEW M1 ( 6345 7749 ) VIA12 ;
    - chain[25] ( stage_26 A ) ( stage_25 Y ) + USE SIGNAL
      + ROUTED M2 ( 6561 7605 ) RECT ( 5 -9 41 9 ) 
      NEW M3 ( 6201 7479 ) ( * 7605 )
      NEW M2 ( 6201 7605 ) ( 6561 * )
      NEW M2 ( 6183 7479 ) ( 6201 * )
      NEW M2 ( 6201 7605 ) VIA23
      NEW M2 ( 6201 7479 ) VIA23
      NEW M1 ( 6561 7605 ) VIA12
      NEW M1 ( 6183 7479 ) VIA12 ;
    - chain[26] ( stage_27 A ) ( stage_26 Y ) + USE SIGNAL
      + ROUTED M3 ( 6273 7479 ) ( * 7641 )
      NEW M2 ( 6021 7641 ) ( 6273 * )
      NEW M2 ( 6273 7479 ) ( 6399 * )
      NEW M2 ( 6273 7641 ) VIA23
      NEW M2 ( 6273 7479 ) VIA23
      NEW M1 ( 6021 7641 ) VIA12
      NEW M1 ( 6399 7479 ) VIA12 ;
    - chain[27] ( stage_28 A ) ( stage_27 Y ) + USE SIGNAL
      + ROUTED M2 ( 5751 7749 ) ( 6237 * )
      NEW M1 ( 6237 7749 ) VIA12
      NEW M1 ( 5751 7749 ) VIA12 ;
    - chain[28] ( stage_29 A ) ( stage_28 Y ) + USE SIGNAL
      + ROUTED M3 ( 5949 7713 ) ( * 7911 )
      NEW M2 ( 5859 7911 ) ( 5949 * )
      NEW M2 ( 5949 7713 ) ( 5967 * )
      NEW M2 ( 5949 7911 ) VIA23
      NEW M2 ( 5949 7713 ) VIA23
      NEW M1 ( 5859 7911 ) VIA12
      NEW M1 ( 5967 7713 ) VIA12 ;
    - chain[29] ( stage_30 A ) ( stage_29 Y ) + USE SIGNAL
      + ROUTED M3 ( 5877 8019 ) ( * 8181 )
      NEW M2 ( 5859 8181 ) ( 5877 * )
      NEW M2 ( 5877 8019 ) ( 6075 * )
      NEW M2 ( 5877 8181 ) VIA23
      NEW M2 ( 5877 8019 ) VIA23
      NEW M1 ( 5859 8181 ) VIA12
      NEW M1 ( 6075 8019 ) VIA12 ;
    - chain[2] ( stage_3 A ) ( stage_2 Y ) + USE SIGNAL
      + ROUTED M3 ( 7497 10449 ) ( * 10575 )
      NEW M2 ( 7497 10575 ) ( 7641 * )
      NEW M2 ( 7371 10449 ) ( 7497 * )
      NEW M2 ( 7497 10575 ) VIA23
      NEW M2 ( 7497 10449 ) VIA23
      NEW M1 ( 7641 10575 ) VIA12
      NEW M1 ( 7371 10449 ) VIA12 ;
    - chain[30] ( stage_31 A ) ( stage_30 Y ) + USE SIGNAL
      + ROUTED M2 ( 6129 8181 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 6129 8145 ) ( * 8181 )
      NEW M2 ( 6075 8145 ) ( 6129 * )
      NEW M2 ( 6129 8181 ) VIA23
      NEW M2 ( 6129 8145 ) VIA23
      NEW M1 ( 6129 8181 ) VIA12
      NEW M1 ( 6075 8145 ) VIA12 ;
    - chain[31] ( stage_32 A ) ( stage_31 Y ) + USE SIGNAL
      + ROUTED M2 ( 6129 8451 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 6129 8325 ) ( * 8451 )
      NEW M2 ( 6129 8325 ) ( 6345 * )
      NEW M2 ( 6129 8451 ) VIA23
      NEW M2 ( 6129 8325 ) VIA23
      NEW M1 ( 6129 8451 ) VIA12
      NEW M1 ( 6345 8325 ) VIA12 ;
    - chain[32] ( stage_33 A ) ( stage_32 Y ) + USE SIGNAL
      + ROUTED M3 ( 6381 8415 ) ( * 8451 )
      NEW M2 ( 6381 8451 ) ( 6399 * )
      NEW M2 ( 6345 8415 ) ( 6381 * )
      NEW M2 ( 6381 8451 ) VIA23
      NEW M2 ( 6381 8415 ) VIA23
      NEW M1 ( 6399 8451 ) VIA12
      NEW M1 ( 6345 8415 ) VIA12 ;
    - chain[33] ( stage_34 A ) ( stage_33 Y ) + USE SIGNAL
      + ROUTED M2 ( 6129 8991 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 6129 8559 ) ( * 8991 )
      NEW M2 ( 6129 8559 ) ( 6615 * )
      NEW M2 ( 6129 8991 ) VIA23
      NEW M2 ( 6129 8559 ) VIA23
      NEW M1 ( 6129 8991 ) VIA12
      NEW M1 ( 6615 8559 ) VIA12 ;
    - chain[34] ( stage_35 A ) ( stage_34 Y ) + USE SIGNAL
      + ROUTED M3 ( 6381 8955 ) ( * 8991 )
      NEW M2 ( 6381 8991 ) ( 6399 * )
      NEW M2 ( 6345 8955 ) ( 6381 * )
      NEW M2 ( 6381 8991 ) VIA23
      NEW M2 ( 6381 8955 ) VIA23
      NEW M1 ( 6399 8991 ) VIA12
      NEW M1 ( 6345 8955 ) VIA12 ;
    - chain[35] ( stage_36 A ) ( stage_35 Y ) + USE SIGNAL
      + ROUTED M2 ( 6453 9261 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 6453 9099 ) ( * 9261 )
      NEW M2 ( 6453 9099 ) ( 6615 * )
      NEW M2 ( 6453 9261 ) VIA23
      NEW M2 ( 6453 9099 ) VIA23
      NEW M1 ( 6453 9261 ) VIA12
      NEW M1 ( 6615 9099 ) VIA12 ;
    - chain[36] ( stage_37 A ) ( stage_36 Y ) + USE SIGNAL
      + ROUTED M3 ( 6705 9099 ) ( * 9225 )
      NEW M2 ( 6669 9225 ) ( 6705 * )
      NEW M2 ( 6705 9099 ) ( 6723 * )
      NEW M2 ( 6705 9225 ) VIA23
      NEW M2 ( 6705 9099 ) VIA23
      NEW M1 ( 6669 9225 ) VIA12
      NEW M1 ( 6723 9099 ) VIA12 ;
    - chain[37] ( stage_38 A ) ( stage_37 Y ) + USE SIGNAL
      + ROUTED M2 ( 6993 8991 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 6993 8955 ) ( * 8991 )
      NEW M2 ( 6939 8955 ) ( 6993 * )
      NEW M2 ( 6993 8991 ) VIA23
      NEW M2 ( 6993 8955 ) VIA23
      NEW M1 ( 6993 8991 ) VIA12
      NEW M1 ( 6939 8955 ) VIA12 ;
    - chain[38] ( stage_39 A ) ( stage_38 Y ) + USE SIGNAL
      + ROUTED M3 ( 6957 9135 ) ( * 9261 )
      NEW M2 ( 6939 9261 ) ( 6957 * )
      NEW M2 ( 6957 9135 ) ( 7209 * )
      NEW M2 ( 6957 9261 ) VIA23
      NEW M2 ( 6957 9135 ) VIA23
      NEW M1 ( 6939 9261 ) VIA12
      NEW M1 ( 7209 9135 ) VIA12 ;
    - chain[39] ( stage_40 A ) ( stage_39 Y ) + USE SIGNAL
      + ROUTED M2 ( 6885 9531 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 6885 9369 ) ( * 9531 )
      NEW M2 ( 6885 9369 ) ( 7155 * )
      NEW M2 ( 6885 9531 ) VIA23
      NEW M2 ( 6885 9369 ) VIA23
      NEW M1 ( 6885 9531 ) VIA12
      NEW M1 ( 7155 9369 ) VIA12 ;
    - chain[3] ( stage_4 A ) ( stage_3 Y ) + USE SIGNAL
      + ROUTED M3 ( 7281 10179 ) ( * 10305 )
      NEW M2 ( 7281 10305 ) ( 7587 * )
      NEW M2 ( 7263 10179 ) ( 7281 * )
      NEW M2 ( 7281 10305 ) VIA23
      NEW M2 ( 7281 10179 ) VIA23
      NEW M1 ( 7587 10305 ) VIA12
      NEW M1 ( 7263 10179 ) VIA12 ;
    - chain[40] ( stage_41 A ) ( stage_40 Y ) + USE SIGNAL
      + ROUTED M3 ( 6849 9675 ) ( * 9801 )
      NEW M2 ( 6831 9801 ) ( 6849 * )
      NEW M2 ( 6849 9675 ) ( 7101 * )
      NEW M2 ( 6849 9801 ) VIA23
      NEW M2 ( 6849 9675 ) VIA23
      NEW M1 ( 6831 9801 ) VIA12
      NEW M1 ( 7101 9675 ) VIA12 ;
    - chain[41] ( stage_42 A ) ( stage_41 Y ) + USE SIGNAL
      + ROUTED M3 ( 6813 9909 ) ( * 10071 )
      NEW M2 ( 6723 10071 ) ( 6813 * )
      NEW M2 ( 6813 9909 ) ( 7047 * )
      NEW M2 ( 6813 10071 ) VIA23
      NEW M2 ( 6813 9909 ) VIA23
      NEW M1 ( 6723 10071 ) VIA12
      NEW M1 ( 7047 9909 ) VIA12 ;
    - chain[42] ( stage_43 A ) ( stage_42 Y ) + USE SIGNAL
      + ROUTED M2 ( 6507 9873 ) RECT ( -41 -9 -5 9 ) 
      NEW M3 ( 6921 9873 ) ( * 10035 )
      NEW M2 ( 6921 10035 ) ( 6939 * )
      NEW M2 ( 6507 9873 ) ( 6921 * )
      NEW M2 ( 6921 10035 ) VIA23
      NEW M2 ( 6921 9873 ) VIA23
      NEW M1 ( 6939 10035 ) VIA12
      NEW M1 ( 6507 9873 ) VIA12 ;
    - chain[43] ( stage_44 A ) ( stage_43 Y ) + USE SIGNAL
      + ROUTED M2 ( 6237 9909 ) ( 6723 * )
      NEW M1 ( 6723 9909 ) VIA12
      NEW M1 ( 6237 9909 ) VIA12 ;
    - chain[44] ( stage_45 A ) ( stage_44 Y ) + USE SIGNAL
      + ROUTED M2 ( 5967 9837 ) ( 6453 * )
      NEW M1 ( 6453 9837 ) VIA12
      NEW M1 ( 5967 9837 ) VIA12 ;
    - chain[45] ( stage_46 A ) ( stage_45 Y ) + USE SIGNAL
      + ROUTED M2 ( 6183 9873 ) RECT ( 5 -9 41 9 ) 
      NEW M3 ( 5985 9873 ) ( * 10071 )
      NEW M2 ( 5967 10071 ) ( 5985 * )
      NEW M2 ( 5985 9873 ) ( 6183 * )
      NEW M2 ( 5985 10071 ) VIA23
      NEW M2 ( 5985 9873 ) VIA23
      NEW M1 ( 5967 10071 ) VIA12
      NEW M1 ( 6183 9873 ) VIA12 ;
    - chain[46] ( stage_47 A ) ( stage_46 Y ) + USE SIGNAL
      + ROUTED M3 ( 6093 10179 ) ( * 10341 )
      NEW M2 ( 6075 10341 ) ( 6093 * )
      NEW M2 ( 6093 10179 ) ( 6183 * )
      NEW M2 ( 6093 10341 ) VIA23
      NEW M2 ( 6093 10179 ) VIA23
      NEW M1 ( 6075 10341 ) VIA12
      NEW M1 ( 6183 10179 ) VIA12 ;
    - chain[47] ( stage_47 Y ) ( last_reg D ) + USE SIGNAL
      + ROUTED M2 ( 6345 10575 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 6345 10449 ) ( * 10575 )
      NEW M2 ( 6291 10449 ) ( 6345 * )
      NEW M2 ( 6345 10575 ) VIA23
      NEW M2 ( 6345 10449 ) VIA23
      NEW M1 ( 6345 10575 ) VIA12
      NEW M1 ( 6291 10449 ) VIA12 ;
    - chain[4] ( stage_5 A ) ( stage_4 Y ) + USE SIGNAL
      + ROUTED M2 ( 7533 10071 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 7533 10035 ) ( * 10071 )
      NEW M2 ( 7479 10035 ) ( 7533 * )
      NEW M2 ( 7533 10071 ) VIA23
      NEW M2 ( 7533 10035 ) VIA23
      NEW M1 ( 7533 10071 ) VIA12
      NEW M1 ( 7479 10035 ) VIA12 ;
    - chain[5] ( stage_6 A ) ( stage_5 Y ) + USE SIGNAL
      + ROUTED M3 ( 7605 9909 ) ( * 10035 )
      NEW M2 ( 7605 10035 ) ( 7749 * )
      NEW M2 ( 7479 9909 ) ( 7605 * )
      NEW M2 ( 7605 10035 ) VIA23
      NEW M2 ( 7605 9909 ) VIA23
      NEW M1 ( 7749 10035 ) VIA12
      NEW M1 ( 7479 9909 ) VIA12 ;
    - chain[6] ( stage_7 A ) ( stage_6 Y ) + USE SIGNAL
      + ROUTED M2 ( 7533 9639 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 7533 9639 ) ( * 9765 )
      NEW M2 ( 7533 9765 ) ( 7695 * )
      NEW M2 ( 7533 9765 ) VIA23
      NEW M2 ( 7533 9639 ) VIA23
      NEW M1 ( 7695 9765 ) VIA12
      NEW M1 ( 7533 9639 ) VIA12 ;
    - chain[7] ( stage_8 A ) ( stage_7 Y ) + USE SIGNAL
      + ROUTED M2 ( 7533 9369 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 7533 9369 ) ( * 9495 )
      NEW M2 ( 7533 9495 ) ( 7749 * )
      NEW M2 ( 7533 9495 ) VIA23
      NEW M2 ( 7533 9369 ) VIA23
      NEW M1 ( 7749 9495 ) VIA12
      NEW M1 ( 7533 9369 ) VIA12 ;
    - chain[8] ( stage_9 A ) ( stage_8 Y ) + USE SIGNAL
      + ROUTED M2 ( 7803 9261 ) RECT ( 5 -9 41 9 ) 
      NEW M3 ( 7785 9225 ) ( * 9261 )
      NEW M2 ( 7785 9261 ) ( 7803 * )
      NEW M2 ( 7749 9225 ) ( 7785 * )
      NEW M2 ( 7785 9261 ) VIA23
      NEW M2 ( 7785 9225 ) VIA23
      NEW M1 ( 7803 9261 ) VIA12
      NEW M1 ( 7749 9225 ) VIA12 ;
    - chain[9] ( stage_9 Y ) ( stage_10 A ) + USE SIGNAL
      + ROUTED M2 ( 7857 9063 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 7857 9063 ) ( * 9225 )
      NEW M2 ( 7857 9225 ) ( 8019 * )
      NEW M2 ( 7857 9225 ) VIA23
      NEW M2 ( 7857 9063 ) VIA23
      NEW M1 ( 8019 9225 ) VIA12
      NEW M1 ( 7857 9063 ) VIA12 ;
    - core_clk ( PIN core_clk ) ( clock_buffer A ) + USE SIGNAL
      + ROUTED M4 ( 5877 12348 ) ( 5964 * )
      NEW M3 ( 5877 11259 ) ( * 12348 )
      NEW M2 ( 5859 11259 ) ( 5877 * )
      NEW M4 ( 5964 12348 ) VIA45
      NEW M3 ( 5877 12348 ) VIA34
      NEW M2 ( 5877 11259 ) VIA23
      NEW M1 ( 5859 11259 ) VIA12
      NEW M5 ( 5964 12348 ) ( * 12408 ) ;
    - d ( PIN d ) ( first_reg D ) + USE SIGNAL
      + ROUTED M2 ( 6453 11295 ) RECT ( 5 -9 23 9 ) 
      NEW M4 ( 6453 12348 ) ( 6636 * )
      NEW M3 ( 6453 11295 ) ( * 12348 )
      NEW M4 ( 6636 12348 ) VIA45
      NEW M3 ( 6453 12348 ) VIA34
      NEW M2 ( 6453 11295 ) VIA23
      NEW M1 ( 6453 11295 ) VIA12
      NEW M5 ( 6636 12348 ) ( * 12408 ) ;
    - first_qn ( stage_0 A ) ( first_reg QN ) + USE SIGNAL
      + ROUTED M3 ( 7281 10989 ) ( * 11115 )
      NEW M2 ( 7263 11115 ) ( 7281 * )
      NEW M2 ( 7263 10989 ) ( 7281 * )
      NEW M2 ( 7281 11115 ) VIA23
      NEW M2 ( 7281 10989 ) VIA23
      NEW M1 ( 7263 11115 ) VIA12
      NEW M1 ( 7263 10989 ) VIA12 ;
    - leaf_clk ( last_reg CLK ) ( first_reg CLK ) ( clock_buffer Y ) + USE SIGNAL
      + ROUTED M3 ( 6201 10755 ) ( * 11223 )
      NEW M2 ( 6201 11223 ) ( 6291 * )
      NEW M2 ( 6180 11223 ) ( 6201 * )
      NEW M2 ( 6201 10755 ) ( 6210 * )
      NEW M2 ( 6201 11223 ) VIA23
      NEW M2 ( 6201 10755 ) VIA23
      NEW M1 ( 6291 11223 ) VIA12
      NEW M1 ( 6180 11223 ) VIA12
      NEW M1 ( 6210 10755 ) VIA12 ;
    - q ( PIN q ) ( last_reg QN ) + USE SIGNAL
      + ROUTED M4 ( 7245 12348 ) ( 7308 * )
      NEW M3 ( 7245 10755 ) ( * 12348 )
      NEW M2 ( 7155 10755 ) ( 7245 * )
      NEW M4 ( 7308 12348 ) VIA45
      NEW M3 ( 7245 12348 ) VIA34
      NEW M2 ( 7245 10755 ) VIA23
      NEW M1 ( 7155 10755 ) VIA12
      NEW M5 ( 7308 12348 ) ( * 12408 ) ;
END NETS
END DESIGN
