# Written by scripts/crowded_strip.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tmc_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 568080 163620 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 N DO 10480 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 FS DO 10480 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 N DO 10480 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 FS DO 10480 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 N DO 10480 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 FS DO 10480 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 N DO 10480 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 FS DO 10480 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 N DO 10480 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 FS DO 10480 BY 1 STEP 54 0 ;

COMPONENTS 402 ;
- u_lane0 tmc_lane + FIXED ( 1080 3780 ) N ;
- u_lane1 tmc_lane + FIXED ( 289440 3780 ) N ;
- west_0 BUFx2_ASAP7_75t_R + PLACED ( 2160 1080 ) N ;
- west_1 BUFx2_ASAP7_75t_R + PLACED ( 2700 1080 ) N ;
- west_2 BUFx2_ASAP7_75t_R + PLACED ( 3240 1080 ) N ;
- west_3 BUFx2_ASAP7_75t_R + PLACED ( 3780 1080 ) N ;
- west_4 BUFx2_ASAP7_75t_R + PLACED ( 4320 1080 ) N ;
- west_5 BUFx2_ASAP7_75t_R + PLACED ( 4860 1080 ) N ;
- west_6 BUFx2_ASAP7_75t_R + PLACED ( 5400 1080 ) N ;
- west_7 BUFx2_ASAP7_75t_R + PLACED ( 5940 1080 ) N ;
- west_8 BUFx2_ASAP7_75t_R + PLACED ( 6480 1080 ) N ;
- west_9 BUFx2_ASAP7_75t_R + PLACED ( 7020 1080 ) N ;
- west_10 BUFx2_ASAP7_75t_R + PLACED ( 7560 1080 ) N ;
- west_11 BUFx2_ASAP7_75t_R + PLACED ( 8100 1080 ) N ;
- west_12 BUFx2_ASAP7_75t_R + PLACED ( 8640 1080 ) N ;
- west_13 BUFx2_ASAP7_75t_R + PLACED ( 9180 1080 ) N ;
- west_14 BUFx2_ASAP7_75t_R + PLACED ( 9720 1080 ) N ;
- west_15 BUFx2_ASAP7_75t_R + PLACED ( 10260 1080 ) N ;
- west_16 BUFx2_ASAP7_75t_R + PLACED ( 10800 1080 ) N ;
- west_17 BUFx2_ASAP7_75t_R + PLACED ( 11340 1080 ) N ;
- west_18 BUFx2_ASAP7_75t_R + PLACED ( 11880 1080 ) N ;
- west_19 BUFx2_ASAP7_75t_R + PLACED ( 12420 1080 ) N ;
- west_20 BUFx2_ASAP7_75t_R + PLACED ( 2160 1350 ) FS ;
- west_21 BUFx2_ASAP7_75t_R + PLACED ( 2700 1350 ) FS ;
- west_22 BUFx2_ASAP7_75t_R + PLACED ( 3240 1350 ) FS ;
- west_23 BUFx2_ASAP7_75t_R + PLACED ( 3780 1350 ) FS ;
- west_24 BUFx2_ASAP7_75t_R + PLACED ( 4320 1350 ) FS ;
- west_25 BUFx2_ASAP7_75t_R + PLACED ( 4860 1350 ) FS ;
- west_26 BUFx2_ASAP7_75t_R + PLACED ( 5400 1350 ) FS ;
- west_27 BUFx2_ASAP7_75t_R + PLACED ( 5940 1350 ) FS ;
- west_28 BUFx2_ASAP7_75t_R + PLACED ( 6480 1350 ) FS ;
- west_29 BUFx2_ASAP7_75t_R + PLACED ( 7020 1350 ) FS ;
- west_30 BUFx2_ASAP7_75t_R + PLACED ( 7560 1350 ) FS ;
- west_31 BUFx2_ASAP7_75t_R + PLACED ( 8100 1350 ) FS ;
- west_32 BUFx2_ASAP7_75t_R + PLACED ( 8640 1350 ) FS ;
- west_33 BUFx2_ASAP7_75t_R + PLACED ( 9180 1350 ) FS ;
- west_34 BUFx2_ASAP7_75t_R + PLACED ( 9720 1350 ) FS ;
- west_35 BUFx2_ASAP7_75t_R + PLACED ( 10260 1350 ) FS ;
- west_36 BUFx2_ASAP7_75t_R + PLACED ( 10800 1350 ) FS ;
- west_37 BUFx2_ASAP7_75t_R + PLACED ( 11340 1350 ) FS ;
- west_38 BUFx2_ASAP7_75t_R + PLACED ( 11880 1350 ) FS ;
- west_39 BUFx2_ASAP7_75t_R + PLACED ( 12420 1350 ) FS ;
- west_40 BUFx2_ASAP7_75t_R + PLACED ( 2160 1620 ) N ;
- west_41 BUFx2_ASAP7_75t_R + PLACED ( 2700 1620 ) N ;
- west_42 BUFx2_ASAP7_75t_R + PLACED ( 3240 1620 ) N ;
- west_43 BUFx2_ASAP7_75t_R + PLACED ( 3780 1620 ) N ;
- west_44 BUFx2_ASAP7_75t_R + PLACED ( 4320 1620 ) N ;
- west_45 BUFx2_ASAP7_75t_R + PLACED ( 4860 1620 ) N ;
- west_46 BUFx2_ASAP7_75t_R + PLACED ( 5400 1620 ) N ;
- west_47 BUFx2_ASAP7_75t_R + PLACED ( 5940 1620 ) N ;
- west_48 BUFx2_ASAP7_75t_R + PLACED ( 6480 1620 ) N ;
- west_49 BUFx2_ASAP7_75t_R + PLACED ( 7020 1620 ) N ;
- west_50 BUFx2_ASAP7_75t_R + PLACED ( 7560 1620 ) N ;
- west_51 BUFx2_ASAP7_75t_R + PLACED ( 8100 1620 ) N ;
- west_52 BUFx2_ASAP7_75t_R + PLACED ( 8640 1620 ) N ;
- west_53 BUFx2_ASAP7_75t_R + PLACED ( 9180 1620 ) N ;
- west_54 BUFx2_ASAP7_75t_R + PLACED ( 9720 1620 ) N ;
- west_55 BUFx2_ASAP7_75t_R + PLACED ( 10260 1620 ) N ;
- west_56 BUFx2_ASAP7_75t_R + PLACED ( 10800 1620 ) N ;
- west_57 BUFx2_ASAP7_75t_R + PLACED ( 11340 1620 ) N ;
- west_58 BUFx2_ASAP7_75t_R + PLACED ( 11880 1620 ) N ;
- west_59 BUFx2_ASAP7_75t_R + PLACED ( 12420 1620 ) N ;
- west_60 BUFx2_ASAP7_75t_R + PLACED ( 2160 1890 ) FS ;
- west_61 BUFx2_ASAP7_75t_R + PLACED ( 2700 1890 ) FS ;
- west_62 BUFx2_ASAP7_75t_R + PLACED ( 3240 1890 ) FS ;
- west_63 BUFx2_ASAP7_75t_R + PLACED ( 3780 1890 ) FS ;
- west_64 BUFx2_ASAP7_75t_R + PLACED ( 4320 1890 ) FS ;
- west_65 BUFx2_ASAP7_75t_R + PLACED ( 4860 1890 ) FS ;
- west_66 BUFx2_ASAP7_75t_R + PLACED ( 5400 1890 ) FS ;
- west_67 BUFx2_ASAP7_75t_R + PLACED ( 5940 1890 ) FS ;
- west_68 BUFx2_ASAP7_75t_R + PLACED ( 6480 1890 ) FS ;
- west_69 BUFx2_ASAP7_75t_R + PLACED ( 7020 1890 ) FS ;
- west_70 BUFx2_ASAP7_75t_R + PLACED ( 7560 1890 ) FS ;
- west_71 BUFx2_ASAP7_75t_R + PLACED ( 8100 1890 ) FS ;
- west_72 BUFx2_ASAP7_75t_R + PLACED ( 8640 1890 ) FS ;
- west_73 BUFx2_ASAP7_75t_R + PLACED ( 9180 1890 ) FS ;
- west_74 BUFx2_ASAP7_75t_R + PLACED ( 9720 1890 ) FS ;
- west_75 BUFx2_ASAP7_75t_R + PLACED ( 10260 1890 ) FS ;
- west_76 BUFx2_ASAP7_75t_R + PLACED ( 10800 1890 ) FS ;
- west_77 BUFx2_ASAP7_75t_R + PLACED ( 11340 1890 ) FS ;
- west_78 BUFx2_ASAP7_75t_R + PLACED ( 11880 1890 ) FS ;
- west_79 BUFx2_ASAP7_75t_R + PLACED ( 12420 1890 ) FS ;
- west_80 BUFx2_ASAP7_75t_R + PLACED ( 2160 2160 ) N ;
- west_81 BUFx2_ASAP7_75t_R + PLACED ( 2700 2160 ) N ;
- west_82 BUFx2_ASAP7_75t_R + PLACED ( 3240 2160 ) N ;
- west_83 BUFx2_ASAP7_75t_R + PLACED ( 3780 2160 ) N ;
- west_84 BUFx2_ASAP7_75t_R + PLACED ( 4320 2160 ) N ;
- west_85 BUFx2_ASAP7_75t_R + PLACED ( 4860 2160 ) N ;
- west_86 BUFx2_ASAP7_75t_R + PLACED ( 5400 2160 ) N ;
- west_87 BUFx2_ASAP7_75t_R + PLACED ( 5940 2160 ) N ;
- west_88 BUFx2_ASAP7_75t_R + PLACED ( 6480 2160 ) N ;
- west_89 BUFx2_ASAP7_75t_R + PLACED ( 7020 2160 ) N ;
- west_90 BUFx2_ASAP7_75t_R + PLACED ( 7560 2160 ) N ;
- west_91 BUFx2_ASAP7_75t_R + PLACED ( 8100 2160 ) N ;
- west_92 BUFx2_ASAP7_75t_R + PLACED ( 8640 2160 ) N ;
- west_93 BUFx2_ASAP7_75t_R + PLACED ( 9180 2160 ) N ;
- west_94 BUFx2_ASAP7_75t_R + PLACED ( 9720 2160 ) N ;
- west_95 BUFx2_ASAP7_75t_R + PLACED ( 10260 2160 ) N ;
- west_96 BUFx2_ASAP7_75t_R + PLACED ( 10800 2160 ) N ;
- west_97 BUFx2_ASAP7_75t_R + PLACED ( 11340 2160 ) N ;
- west_98 BUFx2_ASAP7_75t_R + PLACED ( 11880 2160 ) N ;
- west_99 BUFx2_ASAP7_75t_R + PLACED ( 12420 2160 ) N ;
- west_100 BUFx2_ASAP7_75t_R + PLACED ( 2160 2430 ) FS ;
- west_101 BUFx2_ASAP7_75t_R + PLACED ( 2700 2430 ) FS ;
- west_102 BUFx2_ASAP7_75t_R + PLACED ( 3240 2430 ) FS ;
- west_103 BUFx2_ASAP7_75t_R + PLACED ( 3780 2430 ) FS ;
- west_104 BUFx2_ASAP7_75t_R + PLACED ( 4320 2430 ) FS ;
- west_105 BUFx2_ASAP7_75t_R + PLACED ( 4860 2430 ) FS ;
- west_106 BUFx2_ASAP7_75t_R + PLACED ( 5400 2430 ) FS ;
- west_107 BUFx2_ASAP7_75t_R + PLACED ( 5940 2430 ) FS ;
- west_108 BUFx2_ASAP7_75t_R + PLACED ( 6480 2430 ) FS ;
- west_109 BUFx2_ASAP7_75t_R + PLACED ( 7020 2430 ) FS ;
- west_110 BUFx2_ASAP7_75t_R + PLACED ( 7560 2430 ) FS ;
- west_111 BUFx2_ASAP7_75t_R + PLACED ( 8100 2430 ) FS ;
- west_112 BUFx2_ASAP7_75t_R + PLACED ( 8640 2430 ) FS ;
- west_113 BUFx2_ASAP7_75t_R + PLACED ( 9180 2430 ) FS ;
- west_114 BUFx2_ASAP7_75t_R + PLACED ( 9720 2430 ) FS ;
- west_115 BUFx2_ASAP7_75t_R + PLACED ( 10260 2430 ) FS ;
- west_116 BUFx2_ASAP7_75t_R + PLACED ( 10800 2430 ) FS ;
- west_117 BUFx2_ASAP7_75t_R + PLACED ( 11340 2430 ) FS ;
- west_118 BUFx2_ASAP7_75t_R + PLACED ( 11880 2430 ) FS ;
- west_119 BUFx2_ASAP7_75t_R + PLACED ( 12420 2430 ) FS ;
- west_120 BUFx2_ASAP7_75t_R + PLACED ( 2160 2700 ) N ;
- west_121 BUFx2_ASAP7_75t_R + PLACED ( 2700 2700 ) N ;
- west_122 BUFx2_ASAP7_75t_R + PLACED ( 3240 2700 ) N ;
- west_123 BUFx2_ASAP7_75t_R + PLACED ( 3780 2700 ) N ;
- west_124 BUFx2_ASAP7_75t_R + PLACED ( 4320 2700 ) N ;
- west_125 BUFx2_ASAP7_75t_R + PLACED ( 4860 2700 ) N ;
- west_126 BUFx2_ASAP7_75t_R + PLACED ( 5400 2700 ) N ;
- west_127 BUFx2_ASAP7_75t_R + PLACED ( 5940 2700 ) N ;
- west_128 BUFx2_ASAP7_75t_R + PLACED ( 6480 2700 ) N ;
- west_129 BUFx2_ASAP7_75t_R + PLACED ( 7020 2700 ) N ;
- west_130 BUFx2_ASAP7_75t_R + PLACED ( 7560 2700 ) N ;
- west_131 BUFx2_ASAP7_75t_R + PLACED ( 8100 2700 ) N ;
- west_132 BUFx2_ASAP7_75t_R + PLACED ( 8640 2700 ) N ;
- west_133 BUFx2_ASAP7_75t_R + PLACED ( 9180 2700 ) N ;
- west_134 BUFx2_ASAP7_75t_R + PLACED ( 9720 2700 ) N ;
- west_135 BUFx2_ASAP7_75t_R + PLACED ( 10260 2700 ) N ;
- west_136 BUFx2_ASAP7_75t_R + PLACED ( 10800 2700 ) N ;
- west_137 BUFx2_ASAP7_75t_R + PLACED ( 11340 2700 ) N ;
- west_138 BUFx2_ASAP7_75t_R + PLACED ( 11880 2700 ) N ;
- west_139 BUFx2_ASAP7_75t_R + PLACED ( 12420 2700 ) N ;
- west_140 BUFx2_ASAP7_75t_R + PLACED ( 2160 2970 ) FS ;
- west_141 BUFx2_ASAP7_75t_R + PLACED ( 2700 2970 ) FS ;
- west_142 BUFx2_ASAP7_75t_R + PLACED ( 3240 2970 ) FS ;
- west_143 BUFx2_ASAP7_75t_R + PLACED ( 3780 2970 ) FS ;
- west_144 BUFx2_ASAP7_75t_R + PLACED ( 4320 2970 ) FS ;
- west_145 BUFx2_ASAP7_75t_R + PLACED ( 4860 2970 ) FS ;
- west_146 BUFx2_ASAP7_75t_R + PLACED ( 5400 2970 ) FS ;
- west_147 BUFx2_ASAP7_75t_R + PLACED ( 5940 2970 ) FS ;
- west_148 BUFx2_ASAP7_75t_R + PLACED ( 6480 2970 ) FS ;
- west_149 BUFx2_ASAP7_75t_R + PLACED ( 7020 2970 ) FS ;
- west_150 BUFx2_ASAP7_75t_R + PLACED ( 7560 2970 ) FS ;
- west_151 BUFx2_ASAP7_75t_R + PLACED ( 8100 2970 ) FS ;
- west_152 BUFx2_ASAP7_75t_R + PLACED ( 8640 2970 ) FS ;
- west_153 BUFx2_ASAP7_75t_R + PLACED ( 9180 2970 ) FS ;
- west_154 BUFx2_ASAP7_75t_R + PLACED ( 9720 2970 ) FS ;
- west_155 BUFx2_ASAP7_75t_R + PLACED ( 10260 2970 ) FS ;
- west_156 BUFx2_ASAP7_75t_R + PLACED ( 10800 2970 ) FS ;
- west_157 BUFx2_ASAP7_75t_R + PLACED ( 11340 2970 ) FS ;
- west_158 BUFx2_ASAP7_75t_R + PLACED ( 11880 2970 ) FS ;
- west_159 BUFx2_ASAP7_75t_R + PLACED ( 12420 2970 ) FS ;
- west_160 BUFx2_ASAP7_75t_R + PLACED ( 2160 3240 ) N ;
- west_161 BUFx2_ASAP7_75t_R + PLACED ( 2700 3240 ) N ;
- west_162 BUFx2_ASAP7_75t_R + PLACED ( 3240 3240 ) N ;
- west_163 BUFx2_ASAP7_75t_R + PLACED ( 3780 3240 ) N ;
- west_164 BUFx2_ASAP7_75t_R + PLACED ( 4320 3240 ) N ;
- west_165 BUFx2_ASAP7_75t_R + PLACED ( 4860 3240 ) N ;
- west_166 BUFx2_ASAP7_75t_R + PLACED ( 5400 3240 ) N ;
- west_167 BUFx2_ASAP7_75t_R + PLACED ( 5940 3240 ) N ;
- west_168 BUFx2_ASAP7_75t_R + PLACED ( 6480 3240 ) N ;
- west_169 BUFx2_ASAP7_75t_R + PLACED ( 7020 3240 ) N ;
- west_170 BUFx2_ASAP7_75t_R + PLACED ( 7560 3240 ) N ;
- west_171 BUFx2_ASAP7_75t_R + PLACED ( 8100 3240 ) N ;
- west_172 BUFx2_ASAP7_75t_R + PLACED ( 8640 3240 ) N ;
- west_173 BUFx2_ASAP7_75t_R + PLACED ( 9180 3240 ) N ;
- west_174 BUFx2_ASAP7_75t_R + PLACED ( 9720 3240 ) N ;
- west_175 BUFx2_ASAP7_75t_R + PLACED ( 10260 3240 ) N ;
- west_176 BUFx2_ASAP7_75t_R + PLACED ( 10800 3240 ) N ;
- west_177 BUFx2_ASAP7_75t_R + PLACED ( 11340 3240 ) N ;
- west_178 BUFx2_ASAP7_75t_R + PLACED ( 11880 3240 ) N ;
- west_179 BUFx2_ASAP7_75t_R + PLACED ( 12420 3240 ) N ;
- west_180 BUFx2_ASAP7_75t_R + PLACED ( 2160 3510 ) FS ;
- west_181 BUFx2_ASAP7_75t_R + PLACED ( 2700 3510 ) FS ;
- west_182 BUFx2_ASAP7_75t_R + PLACED ( 3240 3510 ) FS ;
- west_183 BUFx2_ASAP7_75t_R + PLACED ( 3780 3510 ) FS ;
- west_184 BUFx2_ASAP7_75t_R + PLACED ( 4320 3510 ) FS ;
- west_185 BUFx2_ASAP7_75t_R + PLACED ( 4860 3510 ) FS ;
- west_186 BUFx2_ASAP7_75t_R + PLACED ( 5400 3510 ) FS ;
- west_187 BUFx2_ASAP7_75t_R + PLACED ( 5940 3510 ) FS ;
- west_188 BUFx2_ASAP7_75t_R + PLACED ( 6480 3510 ) FS ;
- west_189 BUFx2_ASAP7_75t_R + PLACED ( 7020 3510 ) FS ;
- west_190 BUFx2_ASAP7_75t_R + PLACED ( 7560 3510 ) FS ;
- west_191 BUFx2_ASAP7_75t_R + PLACED ( 8100 3510 ) FS ;
- west_192 BUFx2_ASAP7_75t_R + PLACED ( 8640 3510 ) FS ;
- west_193 BUFx2_ASAP7_75t_R + PLACED ( 9180 3510 ) FS ;
- west_194 BUFx2_ASAP7_75t_R + PLACED ( 9720 3510 ) FS ;
- west_195 BUFx2_ASAP7_75t_R + PLACED ( 10260 3510 ) FS ;
- west_196 BUFx2_ASAP7_75t_R + PLACED ( 10800 3510 ) FS ;
- west_197 BUFx2_ASAP7_75t_R + PLACED ( 11340 3510 ) FS ;
- west_198 BUFx2_ASAP7_75t_R + PLACED ( 11880 3510 ) FS ;
- west_199 BUFx2_ASAP7_75t_R + PLACED ( 12420 3510 ) FS ;
- east_0 BUFx2_ASAP7_75t_R + PLACED ( 300240 1080 ) N ;
- east_1 BUFx2_ASAP7_75t_R + PLACED ( 300780 1080 ) N ;
- east_2 BUFx2_ASAP7_75t_R + PLACED ( 301320 1080 ) N ;
- east_3 BUFx2_ASAP7_75t_R + PLACED ( 301860 1080 ) N ;
- east_4 BUFx2_ASAP7_75t_R + PLACED ( 302400 1080 ) N ;
- east_5 BUFx2_ASAP7_75t_R + PLACED ( 302940 1080 ) N ;
- east_6 BUFx2_ASAP7_75t_R + PLACED ( 303480 1080 ) N ;
- east_7 BUFx2_ASAP7_75t_R + PLACED ( 304020 1080 ) N ;
- east_8 BUFx2_ASAP7_75t_R + PLACED ( 304560 1080 ) N ;
- east_9 BUFx2_ASAP7_75t_R + PLACED ( 305100 1080 ) N ;
- east_10 BUFx2_ASAP7_75t_R + PLACED ( 305640 1080 ) N ;
- east_11 BUFx2_ASAP7_75t_R + PLACED ( 306180 1080 ) N ;
- east_12 BUFx2_ASAP7_75t_R + PLACED ( 306720 1080 ) N ;
- east_13 BUFx2_ASAP7_75t_R + PLACED ( 307260 1080 ) N ;
- east_14 BUFx2_ASAP7_75t_R + PLACED ( 307800 1080 ) N ;
- east_15 BUFx2_ASAP7_75t_R + PLACED ( 308340 1080 ) N ;
- east_16 BUFx2_ASAP7_75t_R + PLACED ( 308880 1080 ) N ;
- east_17 BUFx2_ASAP7_75t_R + PLACED ( 309420 1080 ) N ;
- east_18 BUFx2_ASAP7_75t_R + PLACED ( 309960 1080 ) N ;
- east_19 BUFx2_ASAP7_75t_R + PLACED ( 310500 1080 ) N ;
- east_20 BUFx2_ASAP7_75t_R + PLACED ( 300240 1350 ) FS ;
- east_21 BUFx2_ASAP7_75t_R + PLACED ( 300780 1350 ) FS ;
- east_22 BUFx2_ASAP7_75t_R + PLACED ( 301320 1350 ) FS ;
- east_23 BUFx2_ASAP7_75t_R + PLACED ( 301860 1350 ) FS ;
- east_24 BUFx2_ASAP7_75t_R + PLACED ( 302400 1350 ) FS ;
- east_25 BUFx2_ASAP7_75t_R + PLACED ( 302940 1350 ) FS ;
- east_26 BUFx2_ASAP7_75t_R + PLACED ( 303480 1350 ) FS ;
- east_27 BUFx2_ASAP7_75t_R + PLACED ( 304020 1350 ) FS ;
- east_28 BUFx2_ASAP7_75t_R + PLACED ( 304560 1350 ) FS ;
- east_29 BUFx2_ASAP7_75t_R + PLACED ( 305100 1350 ) FS ;
- east_30 BUFx2_ASAP7_75t_R + PLACED ( 305640 1350 ) FS ;
- east_31 BUFx2_ASAP7_75t_R + PLACED ( 306180 1350 ) FS ;
- east_32 BUFx2_ASAP7_75t_R + PLACED ( 306720 1350 ) FS ;
- east_33 BUFx2_ASAP7_75t_R + PLACED ( 307260 1350 ) FS ;
- east_34 BUFx2_ASAP7_75t_R + PLACED ( 307800 1350 ) FS ;
- east_35 BUFx2_ASAP7_75t_R + PLACED ( 308340 1350 ) FS ;
- east_36 BUFx2_ASAP7_75t_R + PLACED ( 308880 1350 ) FS ;
- east_37 BUFx2_ASAP7_75t_R + PLACED ( 309420 1350 ) FS ;
- east_38 BUFx2_ASAP7_75t_R + PLACED ( 309960 1350 ) FS ;
- east_39 BUFx2_ASAP7_75t_R + PLACED ( 310500 1350 ) FS ;
- east_40 BUFx2_ASAP7_75t_R + PLACED ( 300240 1620 ) N ;
- east_41 BUFx2_ASAP7_75t_R + PLACED ( 300780 1620 ) N ;
- east_42 BUFx2_ASAP7_75t_R + PLACED ( 301320 1620 ) N ;
- east_43 BUFx2_ASAP7_75t_R + PLACED ( 301860 1620 ) N ;
- east_44 BUFx2_ASAP7_75t_R + PLACED ( 302400 1620 ) N ;
- east_45 BUFx2_ASAP7_75t_R + PLACED ( 302940 1620 ) N ;
- east_46 BUFx2_ASAP7_75t_R + PLACED ( 303480 1620 ) N ;
- east_47 BUFx2_ASAP7_75t_R + PLACED ( 304020 1620 ) N ;
- east_48 BUFx2_ASAP7_75t_R + PLACED ( 304560 1620 ) N ;
- east_49 BUFx2_ASAP7_75t_R + PLACED ( 305100 1620 ) N ;
- east_50 BUFx2_ASAP7_75t_R + PLACED ( 305640 1620 ) N ;
- east_51 BUFx2_ASAP7_75t_R + PLACED ( 306180 1620 ) N ;
- east_52 BUFx2_ASAP7_75t_R + PLACED ( 306720 1620 ) N ;
- east_53 BUFx2_ASAP7_75t_R + PLACED ( 307260 1620 ) N ;
- east_54 BUFx2_ASAP7_75t_R + PLACED ( 307800 1620 ) N ;
- east_55 BUFx2_ASAP7_75t_R + PLACED ( 308340 1620 ) N ;
- east_56 BUFx2_ASAP7_75t_R + PLACED ( 308880 1620 ) N ;
- east_57 BUFx2_ASAP7_75t_R + PLACED ( 309420 1620 ) N ;
- east_58 BUFx2_ASAP7_75t_R + PLACED ( 309960 1620 ) N ;
- east_59 BUFx2_ASAP7_75t_R + PLACED ( 310500 1620 ) N ;
- east_60 BUFx2_ASAP7_75t_R + PLACED ( 300240 1890 ) FS ;
- east_61 BUFx2_ASAP7_75t_R + PLACED ( 300780 1890 ) FS ;
- east_62 BUFx2_ASAP7_75t_R + PLACED ( 301320 1890 ) FS ;
- east_63 BUFx2_ASAP7_75t_R + PLACED ( 301860 1890 ) FS ;
- east_64 BUFx2_ASAP7_75t_R + PLACED ( 302400 1890 ) FS ;
- east_65 BUFx2_ASAP7_75t_R + PLACED ( 302940 1890 ) FS ;
- east_66 BUFx2_ASAP7_75t_R + PLACED ( 303480 1890 ) FS ;
- east_67 BUFx2_ASAP7_75t_R + PLACED ( 304020 1890 ) FS ;
- east_68 BUFx2_ASAP7_75t_R + PLACED ( 304560 1890 ) FS ;
- east_69 BUFx2_ASAP7_75t_R + PLACED ( 305100 1890 ) FS ;
- east_70 BUFx2_ASAP7_75t_R + PLACED ( 305640 1890 ) FS ;
- east_71 BUFx2_ASAP7_75t_R + PLACED ( 306180 1890 ) FS ;
- east_72 BUFx2_ASAP7_75t_R + PLACED ( 306720 1890 ) FS ;
- east_73 BUFx2_ASAP7_75t_R + PLACED ( 307260 1890 ) FS ;
- east_74 BUFx2_ASAP7_75t_R + PLACED ( 307800 1890 ) FS ;
- east_75 BUFx2_ASAP7_75t_R + PLACED ( 308340 1890 ) FS ;
- east_76 BUFx2_ASAP7_75t_R + PLACED ( 308880 1890 ) FS ;
- east_77 BUFx2_ASAP7_75t_R + PLACED ( 309420 1890 ) FS ;
- east_78 BUFx2_ASAP7_75t_R + PLACED ( 309960 1890 ) FS ;
- east_79 BUFx2_ASAP7_75t_R + PLACED ( 310500 1890 ) FS ;
- east_80 BUFx2_ASAP7_75t_R + PLACED ( 300240 2160 ) N ;
- east_81 BUFx2_ASAP7_75t_R + PLACED ( 300780 2160 ) N ;
- east_82 BUFx2_ASAP7_75t_R + PLACED ( 301320 2160 ) N ;
- east_83 BUFx2_ASAP7_75t_R + PLACED ( 301860 2160 ) N ;
- east_84 BUFx2_ASAP7_75t_R + PLACED ( 302400 2160 ) N ;
- east_85 BUFx2_ASAP7_75t_R + PLACED ( 302940 2160 ) N ;
- east_86 BUFx2_ASAP7_75t_R + PLACED ( 303480 2160 ) N ;
- east_87 BUFx2_ASAP7_75t_R + PLACED ( 304020 2160 ) N ;
- east_88 BUFx2_ASAP7_75t_R + PLACED ( 304560 2160 ) N ;
- east_89 BUFx2_ASAP7_75t_R + PLACED ( 305100 2160 ) N ;
- east_90 BUFx2_ASAP7_75t_R + PLACED ( 305640 2160 ) N ;
- east_91 BUFx2_ASAP7_75t_R + PLACED ( 306180 2160 ) N ;
- east_92 BUFx2_ASAP7_75t_R + PLACED ( 306720 2160 ) N ;
- east_93 BUFx2_ASAP7_75t_R + PLACED ( 307260 2160 ) N ;
- east_94 BUFx2_ASAP7_75t_R + PLACED ( 307800 2160 ) N ;
- east_95 BUFx2_ASAP7_75t_R + PLACED ( 308340 2160 ) N ;
- east_96 BUFx2_ASAP7_75t_R + PLACED ( 308880 2160 ) N ;
- east_97 BUFx2_ASAP7_75t_R + PLACED ( 309420 2160 ) N ;
- east_98 BUFx2_ASAP7_75t_R + PLACED ( 309960 2160 ) N ;
- east_99 BUFx2_ASAP7_75t_R + PLACED ( 310500 2160 ) N ;
- east_100 BUFx2_ASAP7_75t_R + PLACED ( 300240 2430 ) FS ;
- east_101 BUFx2_ASAP7_75t_R + PLACED ( 300780 2430 ) FS ;
- east_102 BUFx2_ASAP7_75t_R + PLACED ( 301320 2430 ) FS ;
- east_103 BUFx2_ASAP7_75t_R + PLACED ( 301860 2430 ) FS ;
- east_104 BUFx2_ASAP7_75t_R + PLACED ( 302400 2430 ) FS ;
- east_105 BUFx2_ASAP7_75t_R + PLACED ( 302940 2430 ) FS ;
- east_106 BUFx2_ASAP7_75t_R + PLACED ( 303480 2430 ) FS ;
- east_107 BUFx2_ASAP7_75t_R + PLACED ( 304020 2430 ) FS ;
- east_108 BUFx2_ASAP7_75t_R + PLACED ( 304560 2430 ) FS ;
- east_109 BUFx2_ASAP7_75t_R + PLACED ( 305100 2430 ) FS ;
- east_110 BUFx2_ASAP7_75t_R + PLACED ( 305640 2430 ) FS ;
- east_111 BUFx2_ASAP7_75t_R + PLACED ( 306180 2430 ) FS ;
- east_112 BUFx2_ASAP7_75t_R + PLACED ( 306720 2430 ) FS ;
- east_113 BUFx2_ASAP7_75t_R + PLACED ( 307260 2430 ) FS ;
- east_114 BUFx2_ASAP7_75t_R + PLACED ( 307800 2430 ) FS ;
- east_115 BUFx2_ASAP7_75t_R + PLACED ( 308340 2430 ) FS ;
- east_116 BUFx2_ASAP7_75t_R + PLACED ( 308880 2430 ) FS ;
- east_117 BUFx2_ASAP7_75t_R + PLACED ( 309420 2430 ) FS ;
- east_118 BUFx2_ASAP7_75t_R + PLACED ( 309960 2430 ) FS ;
- east_119 BUFx2_ASAP7_75t_R + PLACED ( 310500 2430 ) FS ;
- east_120 BUFx2_ASAP7_75t_R + PLACED ( 300240 2700 ) N ;
- east_121 BUFx2_ASAP7_75t_R + PLACED ( 300780 2700 ) N ;
- east_122 BUFx2_ASAP7_75t_R + PLACED ( 301320 2700 ) N ;
- east_123 BUFx2_ASAP7_75t_R + PLACED ( 301860 2700 ) N ;
- east_124 BUFx2_ASAP7_75t_R + PLACED ( 302400 2700 ) N ;
- east_125 BUFx2_ASAP7_75t_R + PLACED ( 302940 2700 ) N ;
- east_126 BUFx2_ASAP7_75t_R + PLACED ( 303480 2700 ) N ;
- east_127 BUFx2_ASAP7_75t_R + PLACED ( 304020 2700 ) N ;
- east_128 BUFx2_ASAP7_75t_R + PLACED ( 304560 2700 ) N ;
- east_129 BUFx2_ASAP7_75t_R + PLACED ( 305100 2700 ) N ;
- east_130 BUFx2_ASAP7_75t_R + PLACED ( 305640 2700 ) N ;
- east_131 BUFx2_ASAP7_75t_R + PLACED ( 306180 2700 ) N ;
- east_132 BUFx2_ASAP7_75t_R + PLACED ( 306720 2700 ) N ;
- east_133 BUFx2_ASAP7_75t_R + PLACED ( 307260 2700 ) N ;
- east_134 BUFx2_ASAP7_75t_R + PLACED ( 307800 2700 ) N ;
- east_135 BUFx2_ASAP7_75t_R + PLACED ( 308340 2700 ) N ;
- east_136 BUFx2_ASAP7_75t_R + PLACED ( 308880 2700 ) N ;
- east_137 BUFx2_ASAP7_75t_R + PLACED ( 309420 2700 ) N ;
- east_138 BUFx2_ASAP7_75t_R + PLACED ( 309960 2700 ) N ;
- east_139 BUFx2_ASAP7_75t_R + PLACED ( 310500 2700 ) N ;
- east_140 BUFx2_ASAP7_75t_R + PLACED ( 300240 2970 ) FS ;
- east_141 BUFx2_ASAP7_75t_R + PLACED ( 300780 2970 ) FS ;
- east_142 BUFx2_ASAP7_75t_R + PLACED ( 301320 2970 ) FS ;
- east_143 BUFx2_ASAP7_75t_R + PLACED ( 301860 2970 ) FS ;
- east_144 BUFx2_ASAP7_75t_R + PLACED ( 302400 2970 ) FS ;
- east_145 BUFx2_ASAP7_75t_R + PLACED ( 302940 2970 ) FS ;
- east_146 BUFx2_ASAP7_75t_R + PLACED ( 303480 2970 ) FS ;
- east_147 BUFx2_ASAP7_75t_R + PLACED ( 304020 2970 ) FS ;
- east_148 BUFx2_ASAP7_75t_R + PLACED ( 304560 2970 ) FS ;
- east_149 BUFx2_ASAP7_75t_R + PLACED ( 305100 2970 ) FS ;
- east_150 BUFx2_ASAP7_75t_R + PLACED ( 305640 2970 ) FS ;
- east_151 BUFx2_ASAP7_75t_R + PLACED ( 306180 2970 ) FS ;
- east_152 BUFx2_ASAP7_75t_R + PLACED ( 306720 2970 ) FS ;
- east_153 BUFx2_ASAP7_75t_R + PLACED ( 307260 2970 ) FS ;
- east_154 BUFx2_ASAP7_75t_R + PLACED ( 307800 2970 ) FS ;
- east_155 BUFx2_ASAP7_75t_R + PLACED ( 308340 2970 ) FS ;
- east_156 BUFx2_ASAP7_75t_R + PLACED ( 308880 2970 ) FS ;
- east_157 BUFx2_ASAP7_75t_R + PLACED ( 309420 2970 ) FS ;
- east_158 BUFx2_ASAP7_75t_R + PLACED ( 309960 2970 ) FS ;
- east_159 BUFx2_ASAP7_75t_R + PLACED ( 310500 2970 ) FS ;
- east_160 BUFx2_ASAP7_75t_R + PLACED ( 300240 3240 ) N ;
- east_161 BUFx2_ASAP7_75t_R + PLACED ( 300780 3240 ) N ;
- east_162 BUFx2_ASAP7_75t_R + PLACED ( 301320 3240 ) N ;
- east_163 BUFx2_ASAP7_75t_R + PLACED ( 301860 3240 ) N ;
- east_164 BUFx2_ASAP7_75t_R + PLACED ( 302400 3240 ) N ;
- east_165 BUFx2_ASAP7_75t_R + PLACED ( 302940 3240 ) N ;
- east_166 BUFx2_ASAP7_75t_R + PLACED ( 303480 3240 ) N ;
- east_167 BUFx2_ASAP7_75t_R + PLACED ( 304020 3240 ) N ;
- east_168 BUFx2_ASAP7_75t_R + PLACED ( 304560 3240 ) N ;
- east_169 BUFx2_ASAP7_75t_R + PLACED ( 305100 3240 ) N ;
- east_170 BUFx2_ASAP7_75t_R + PLACED ( 305640 3240 ) N ;
- east_171 BUFx2_ASAP7_75t_R + PLACED ( 306180 3240 ) N ;
- east_172 BUFx2_ASAP7_75t_R + PLACED ( 306720 3240 ) N ;
- east_173 BUFx2_ASAP7_75t_R + PLACED ( 307260 3240 ) N ;
- east_174 BUFx2_ASAP7_75t_R + PLACED ( 307800 3240 ) N ;
- east_175 BUFx2_ASAP7_75t_R + PLACED ( 308340 3240 ) N ;
- east_176 BUFx2_ASAP7_75t_R + PLACED ( 308880 3240 ) N ;
- east_177 BUFx2_ASAP7_75t_R + PLACED ( 309420 3240 ) N ;
- east_178 BUFx2_ASAP7_75t_R + PLACED ( 309960 3240 ) N ;
- east_179 BUFx2_ASAP7_75t_R + PLACED ( 310500 3240 ) N ;
- east_180 BUFx2_ASAP7_75t_R + PLACED ( 300240 3510 ) FS ;
- east_181 BUFx2_ASAP7_75t_R + PLACED ( 300780 3510 ) FS ;
- east_182 BUFx2_ASAP7_75t_R + PLACED ( 301320 3510 ) FS ;
- east_183 BUFx2_ASAP7_75t_R + PLACED ( 301860 3510 ) FS ;
- east_184 BUFx2_ASAP7_75t_R + PLACED ( 302400 3510 ) FS ;
- east_185 BUFx2_ASAP7_75t_R + PLACED ( 302940 3510 ) FS ;
- east_186 BUFx2_ASAP7_75t_R + PLACED ( 303480 3510 ) FS ;
- east_187 BUFx2_ASAP7_75t_R + PLACED ( 304020 3510 ) FS ;
- east_188 BUFx2_ASAP7_75t_R + PLACED ( 304560 3510 ) FS ;
- east_189 BUFx2_ASAP7_75t_R + PLACED ( 305100 3510 ) FS ;
- east_190 BUFx2_ASAP7_75t_R + PLACED ( 305640 3510 ) FS ;
- east_191 BUFx2_ASAP7_75t_R + PLACED ( 306180 3510 ) FS ;
- east_192 BUFx2_ASAP7_75t_R + PLACED ( 306720 3510 ) FS ;
- east_193 BUFx2_ASAP7_75t_R + PLACED ( 307260 3510 ) FS ;
- east_194 BUFx2_ASAP7_75t_R + PLACED ( 307800 3510 ) FS ;
- east_195 BUFx2_ASAP7_75t_R + PLACED ( 308340 3510 ) FS ;
- east_196 BUFx2_ASAP7_75t_R + PLACED ( 308880 3510 ) FS ;
- east_197 BUFx2_ASAP7_75t_R + PLACED ( 309420 3510 ) FS ;
- east_198 BUFx2_ASAP7_75t_R + PLACED ( 309960 3510 ) FS ;
- east_199 BUFx2_ASAP7_75t_R + PLACED ( 310500 3510 ) FS ;
END COMPONENTS

NETS 200 ;
- strip[0] ( west_0 Y ) ( east_0 A ) ;
- strip[1] ( west_1 Y ) ( east_1 A ) ;
- strip[2] ( west_2 Y ) ( east_2 A ) ;
- strip[3] ( west_3 Y ) ( east_3 A ) ;
- strip[4] ( west_4 Y ) ( east_4 A ) ;
- strip[5] ( west_5 Y ) ( east_5 A ) ;
- strip[6] ( west_6 Y ) ( east_6 A ) ;
- strip[7] ( west_7 Y ) ( east_7 A ) ;
- strip[8] ( west_8 Y ) ( east_8 A ) ;
- strip[9] ( west_9 Y ) ( east_9 A ) ;
- strip[10] ( west_10 Y ) ( east_10 A ) ;
- strip[11] ( west_11 Y ) ( east_11 A ) ;
- strip[12] ( west_12 Y ) ( east_12 A ) ;
- strip[13] ( west_13 Y ) ( east_13 A ) ;
- strip[14] ( west_14 Y ) ( east_14 A ) ;
- strip[15] ( west_15 Y ) ( east_15 A ) ;
- strip[16] ( west_16 Y ) ( east_16 A ) ;
- strip[17] ( west_17 Y ) ( east_17 A ) ;
- strip[18] ( west_18 Y ) ( east_18 A ) ;
- strip[19] ( west_19 Y ) ( east_19 A ) ;
- strip[20] ( west_20 Y ) ( east_20 A ) ;
- strip[21] ( west_21 Y ) ( east_21 A ) ;
- strip[22] ( west_22 Y ) ( east_22 A ) ;
- strip[23] ( west_23 Y ) ( east_23 A ) ;
- strip[24] ( west_24 Y ) ( east_24 A ) ;
- strip[25] ( west_25 Y ) ( east_25 A ) ;
- strip[26] ( west_26 Y ) ( east_26 A ) ;
- strip[27] ( west_27 Y ) ( east_27 A ) ;
- strip[28] ( west_28 Y ) ( east_28 A ) ;
- strip[29] ( west_29 Y ) ( east_29 A ) ;
- strip[30] ( west_30 Y ) ( east_30 A ) ;
- strip[31] ( west_31 Y ) ( east_31 A ) ;
- strip[32] ( west_32 Y ) ( east_32 A ) ;
- strip[33] ( west_33 Y ) ( east_33 A ) ;
- strip[34] ( west_34 Y ) ( east_34 A ) ;
- strip[35] ( west_35 Y ) ( east_35 A ) ;
- strip[36] ( west_36 Y ) ( east_36 A ) ;
- strip[37] ( west_37 Y ) ( east_37 A ) ;
- strip[38] ( west_38 Y ) ( east_38 A ) ;
- strip[39] ( west_39 Y ) ( east_39 A ) ;
- strip[40] ( west_40 Y ) ( east_40 A ) ;
- strip[41] ( west_41 Y ) ( east_41 A ) ;
- strip[42] ( west_42 Y ) ( east_42 A ) ;
- strip[43] ( west_43 Y ) ( east_43 A ) ;
- strip[44] ( west_44 Y ) ( east_44 A ) ;
- strip[45] ( west_45 Y ) ( east_45 A ) ;
- strip[46] ( west_46 Y ) ( east_46 A ) ;
- strip[47] ( west_47 Y ) ( east_47 A ) ;
- strip[48] ( west_48 Y ) ( east_48 A ) ;
- strip[49] ( west_49 Y ) ( east_49 A ) ;
- strip[50] ( west_50 Y ) ( east_50 A ) ;
- strip[51] ( west_51 Y ) ( east_51 A ) ;
- strip[52] ( west_52 Y ) ( east_52 A ) ;
- strip[53] ( west_53 Y ) ( east_53 A ) ;
- strip[54] ( west_54 Y ) ( east_54 A ) ;
- strip[55] ( west_55 Y ) ( east_55 A ) ;
- strip[56] ( west_56 Y ) ( east_56 A ) ;
- strip[57] ( west_57 Y ) ( east_57 A ) ;
- strip[58] ( west_58 Y ) ( east_58 A ) ;
- strip[59] ( west_59 Y ) ( east_59 A ) ;
- strip[60] ( west_60 Y ) ( east_60 A ) ;
- strip[61] ( west_61 Y ) ( east_61 A ) ;
- strip[62] ( west_62 Y ) ( east_62 A ) ;
- strip[63] ( west_63 Y ) ( east_63 A ) ;
- strip[64] ( west_64 Y ) ( east_64 A ) ;
- strip[65] ( west_65 Y ) ( east_65 A ) ;
- strip[66] ( west_66 Y ) ( east_66 A ) ;
- strip[67] ( west_67 Y ) ( east_67 A ) ;
- strip[68] ( west_68 Y ) ( east_68 A ) ;
- strip[69] ( west_69 Y ) ( east_69 A ) ;
- strip[70] ( west_70 Y ) ( east_70 A ) ;
- strip[71] ( west_71 Y ) ( east_71 A ) ;
- strip[72] ( west_72 Y ) ( east_72 A ) ;
- strip[73] ( west_73 Y ) ( east_73 A ) ;
- strip[74] ( west_74 Y ) ( east_74 A ) ;
- strip[75] ( west_75 Y ) ( east_75 A ) ;
- strip[76] ( west_76 Y ) ( east_76 A ) ;
- strip[77] ( west_77 Y ) ( east_77 A ) ;
- strip[78] ( west_78 Y ) ( east_78 A ) ;
- strip[79] ( west_79 Y ) ( east_79 A ) ;
- strip[80] ( west_80 Y ) ( east_80 A ) ;
- strip[81] ( west_81 Y ) ( east_81 A ) ;
- strip[82] ( west_82 Y ) ( east_82 A ) ;
- strip[83] ( west_83 Y ) ( east_83 A ) ;
- strip[84] ( west_84 Y ) ( east_84 A ) ;
- strip[85] ( west_85 Y ) ( east_85 A ) ;
- strip[86] ( west_86 Y ) ( east_86 A ) ;
- strip[87] ( west_87 Y ) ( east_87 A ) ;
- strip[88] ( west_88 Y ) ( east_88 A ) ;
- strip[89] ( west_89 Y ) ( east_89 A ) ;
- strip[90] ( west_90 Y ) ( east_90 A ) ;
- strip[91] ( west_91 Y ) ( east_91 A ) ;
- strip[92] ( west_92 Y ) ( east_92 A ) ;
- strip[93] ( west_93 Y ) ( east_93 A ) ;
- strip[94] ( west_94 Y ) ( east_94 A ) ;
- strip[95] ( west_95 Y ) ( east_95 A ) ;
- strip[96] ( west_96 Y ) ( east_96 A ) ;
- strip[97] ( west_97 Y ) ( east_97 A ) ;
- strip[98] ( west_98 Y ) ( east_98 A ) ;
- strip[99] ( west_99 Y ) ( east_99 A ) ;
- strip[100] ( west_100 Y ) ( east_100 A ) ;
- strip[101] ( west_101 Y ) ( east_101 A ) ;
- strip[102] ( west_102 Y ) ( east_102 A ) ;
- strip[103] ( west_103 Y ) ( east_103 A ) ;
- strip[104] ( west_104 Y ) ( east_104 A ) ;
- strip[105] ( west_105 Y ) ( east_105 A ) ;
- strip[106] ( west_106 Y ) ( east_106 A ) ;
- strip[107] ( west_107 Y ) ( east_107 A ) ;
- strip[108] ( west_108 Y ) ( east_108 A ) ;
- strip[109] ( west_109 Y ) ( east_109 A ) ;
- strip[110] ( west_110 Y ) ( east_110 A ) ;
- strip[111] ( west_111 Y ) ( east_111 A ) ;
- strip[112] ( west_112 Y ) ( east_112 A ) ;
- strip[113] ( west_113 Y ) ( east_113 A ) ;
- strip[114] ( west_114 Y ) ( east_114 A ) ;
- strip[115] ( west_115 Y ) ( east_115 A ) ;
- strip[116] ( west_116 Y ) ( east_116 A ) ;
- strip[117] ( west_117 Y ) ( east_117 A ) ;
- strip[118] ( west_118 Y ) ( east_118 A ) ;
- strip[119] ( west_119 Y ) ( east_119 A ) ;
- strip[120] ( west_120 Y ) ( east_120 A ) ;
- strip[121] ( west_121 Y ) ( east_121 A ) ;
- strip[122] ( west_122 Y ) ( east_122 A ) ;
- strip[123] ( west_123 Y ) ( east_123 A ) ;
- strip[124] ( west_124 Y ) ( east_124 A ) ;
- strip[125] ( west_125 Y ) ( east_125 A ) ;
- strip[126] ( west_126 Y ) ( east_126 A ) ;
- strip[127] ( west_127 Y ) ( east_127 A ) ;
- strip[128] ( west_128 Y ) ( east_128 A ) ;
- strip[129] ( west_129 Y ) ( east_129 A ) ;
- strip[130] ( west_130 Y ) ( east_130 A ) ;
- strip[131] ( west_131 Y ) ( east_131 A ) ;
- strip[132] ( west_132 Y ) ( east_132 A ) ;
- strip[133] ( west_133 Y ) ( east_133 A ) ;
- strip[134] ( west_134 Y ) ( east_134 A ) ;
- strip[135] ( west_135 Y ) ( east_135 A ) ;
- strip[136] ( west_136 Y ) ( east_136 A ) ;
- strip[137] ( west_137 Y ) ( east_137 A ) ;
- strip[138] ( west_138 Y ) ( east_138 A ) ;
- strip[139] ( west_139 Y ) ( east_139 A ) ;
- strip[140] ( west_140 Y ) ( east_140 A ) ;
- strip[141] ( west_141 Y ) ( east_141 A ) ;
- strip[142] ( west_142 Y ) ( east_142 A ) ;
- strip[143] ( west_143 Y ) ( east_143 A ) ;
- strip[144] ( west_144 Y ) ( east_144 A ) ;
- strip[145] ( west_145 Y ) ( east_145 A ) ;
- strip[146] ( west_146 Y ) ( east_146 A ) ;
- strip[147] ( west_147 Y ) ( east_147 A ) ;
- strip[148] ( west_148 Y ) ( east_148 A ) ;
- strip[149] ( west_149 Y ) ( east_149 A ) ;
- strip[150] ( west_150 Y ) ( east_150 A ) ;
- strip[151] ( west_151 Y ) ( east_151 A ) ;
- strip[152] ( west_152 Y ) ( east_152 A ) ;
- strip[153] ( west_153 Y ) ( east_153 A ) ;
- strip[154] ( west_154 Y ) ( east_154 A ) ;
- strip[155] ( west_155 Y ) ( east_155 A ) ;
- strip[156] ( west_156 Y ) ( east_156 A ) ;
- strip[157] ( west_157 Y ) ( east_157 A ) ;
- strip[158] ( west_158 Y ) ( east_158 A ) ;
- strip[159] ( west_159 Y ) ( east_159 A ) ;
- strip[160] ( west_160 Y ) ( east_160 A ) ;
- strip[161] ( west_161 Y ) ( east_161 A ) ;
- strip[162] ( west_162 Y ) ( east_162 A ) ;
- strip[163] ( west_163 Y ) ( east_163 A ) ;
- strip[164] ( west_164 Y ) ( east_164 A ) ;
- strip[165] ( west_165 Y ) ( east_165 A ) ;
- strip[166] ( west_166 Y ) ( east_166 A ) ;
- strip[167] ( west_167 Y ) ( east_167 A ) ;
- strip[168] ( west_168 Y ) ( east_168 A ) ;
- strip[169] ( west_169 Y ) ( east_169 A ) ;
- strip[170] ( west_170 Y ) ( east_170 A ) ;
- strip[171] ( west_171 Y ) ( east_171 A ) ;
- strip[172] ( west_172 Y ) ( east_172 A ) ;
- strip[173] ( west_173 Y ) ( east_173 A ) ;
- strip[174] ( west_174 Y ) ( east_174 A ) ;
- strip[175] ( west_175 Y ) ( east_175 A ) ;
- strip[176] ( west_176 Y ) ( east_176 A ) ;
- strip[177] ( west_177 Y ) ( east_177 A ) ;
- strip[178] ( west_178 Y ) ( east_178 A ) ;
- strip[179] ( west_179 Y ) ( east_179 A ) ;
- strip[180] ( west_180 Y ) ( east_180 A ) ;
- strip[181] ( west_181 Y ) ( east_181 A ) ;
- strip[182] ( west_182 Y ) ( east_182 A ) ;
- strip[183] ( west_183 Y ) ( east_183 A ) ;
- strip[184] ( west_184 Y ) ( east_184 A ) ;
- strip[185] ( west_185 Y ) ( east_185 A ) ;
- strip[186] ( west_186 Y ) ( east_186 A ) ;
- strip[187] ( west_187 Y ) ( east_187 A ) ;
- strip[188] ( west_188 Y ) ( east_188 A ) ;
- strip[189] ( west_189 Y ) ( east_189 A ) ;
- strip[190] ( west_190 Y ) ( east_190 A ) ;
- strip[191] ( west_191 Y ) ( east_191 A ) ;
- strip[192] ( west_192 Y ) ( east_192 A ) ;
- strip[193] ( west_193 Y ) ( east_193 A ) ;
- strip[194] ( west_194 Y ) ( east_194 A ) ;
- strip[195] ( west_195 Y ) ( east_195 A ) ;
- strip[196] ( west_196 Y ) ( east_196 A ) ;
- strip[197] ( west_197 Y ) ( east_197 A ) ;
- strip[198] ( west_198 Y ) ( east_198 A ) ;
- strip[199] ( west_199 Y ) ( east_199 A ) ;
END NETS

END DESIGN
