VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmc_lane ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 45000 3000 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 800 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 800 BY 1 STEP 54 0 ;

COMPONENTS 36 ;
- tap_0 TAPCELL_ASAP7_75t_R + PLACED ( 1080 1080 ) FS ;
- clkbuf_0 BUFx12_ASAP7_75t_L + PLACED ( 2160 1080 ) FS ;
- data_q\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 4320 1080 ) FS ;
- data_q\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 8640 1080 ) FS ;
- data_q\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 12960 1080 ) FS ;
- data_q\[3\] SDFHx1_ASAP7_75t_R + PLACED ( 17280 1080 ) FS ;
- logic_0 INVx2_ASAP7_75t_R + PLACED ( 19440 1080 ) FS ;
- logic_1 NAND2x1_ASAP7_75t_R + PLACED ( 21060 1080 ) FS ;
- logic_2 BUFx2_ASAP7_75t_L + PLACED ( 22680 1080 ) FS ;
- logic_3 NOR2x1_ASAP7_75t_SL + PLACED ( 24300 1080 ) FS ;
- logic_4 AND2x2_ASAP7_75t_R + PLACED ( 25920 1080 ) FS ;
- logic_6 INVx2_ASAP7_75t_R + PLACED ( 29160 1080 ) FS ;
- logic_7 NAND2x1_ASAP7_75t_R + PLACED ( 30780 1080 ) FS ;
- logic_8 BUFx2_ASAP7_75t_L + PLACED ( 32400 1080 ) FS ;
- logic_9 NOR2x1_ASAP7_75t_SL + PLACED ( 34020 1080 ) FS ;
- logic_10 AND2x2_ASAP7_75t_R + PLACED ( 2160 1350 ) N ;
- logic_11 XOR2x1_ASAP7_75t_L + PLACED ( 3780 1350 ) N ;
- logic_12 INVx2_ASAP7_75t_R + PLACED ( 5400 1350 ) N ;
- logic_13 NAND2x1_ASAP7_75t_R + PLACED ( 7020 1350 ) N ;
- logic_14 BUFx2_ASAP7_75t_L + PLACED ( 8640 1350 ) N ;
- logic_15 NOR2x1_ASAP7_75t_SL + PLACED ( 10260 1350 ) N ;
- logic_16 AND2x2_ASAP7_75t_R + PLACED ( 11880 1350 ) N ;
- logic_17 XOR2x1_ASAP7_75t_L + PLACED ( 13500 1350 ) N ;
- logic_18 INVx2_ASAP7_75t_R + PLACED ( 15120 1350 ) N ;
- logic_19 NAND2x1_ASAP7_75t_R + PLACED ( 16740 1350 ) N ;
- logic_20 BUFx2_ASAP7_75t_L + PLACED ( 2160 1620 ) FS ;
- logic_21 NOR2x1_ASAP7_75t_SL + PLACED ( 3780 1620 ) FS ;
- logic_22 AND2x2_ASAP7_75t_R + PLACED ( 5400 1620 ) FS ;
- logic_23 XOR2x1_ASAP7_75t_L + PLACED ( 7020 1620 ) FS ;
- logic_24 INVx2_ASAP7_75t_R + PLACED ( 8640 1620 ) FS ;
- logic_25 NAND2x1_ASAP7_75t_R + PLACED ( 10260 1620 ) FS ;
- logic_26 BUFx2_ASAP7_75t_L + PLACED ( 11880 1620 ) FS ;
- logic_27 NOR2x1_ASAP7_75t_SL + PLACED ( 13500 1620 ) FS ;
- logic_28 AND2x2_ASAP7_75t_R + PLACED ( 15120 1620 ) FS ;
- logic_29 XOR2x1_ASAP7_75t_L + PLACED ( 16740 1620 ) FS ;
- fill_0 FILLER_ASAP7_75t_R + PLACED ( 40000 1080 ) FS ;
END COMPONENTS

PINS 1 ;
- core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
END PINS

NETS 4 ;
- core_clk ( PIN core_clk ) ( clkbuf_0 A ) + USE CLOCK ;
- clk_leaf ( clkbuf_0 Y ) ( data_q\[0\] CLK ) ( data_q\[1\] CLK )
  ( data_q\[2\] CLK ) ( data_q\[3\] CLK ) + USE CLOCK ;
- chain_0 ( data_q\[0\] QN ) ( logic_0 A ) ;
- chain_1 ( logic_0 Y ) ( logic_1 A ) ( data_q\[1\] D ) ;
END NETS

END DESIGN
