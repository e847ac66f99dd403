VERSION 5.8 ;
DESIGN mtna_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 270000 150000 ) ;
ROW ROW_0 asap7sc7p5t_pg 0 0 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t_pg 0 270 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t_pg 0 540 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t_pg 0 810 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t_pg 0 1080 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t_pg 0 1350 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t_pg 0 1620 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t_pg 0 1890 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t_pg 0 2160 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t_pg 0 2430 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t_pg 0 2700 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t_pg 0 2970 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t_pg 0 3240 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t_pg 0 3510 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t_pg 0 3780 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t_pg 0 4050 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t_pg 0 4320 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t_pg 0 4590 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t_pg 0 4860 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t_pg 0 5130 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t_pg 0 5400 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t_pg 0 5670 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t_pg 0 5940 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t_pg 0 6210 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t_pg 0 6480 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t_pg 0 6750 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t_pg 0 7020 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t_pg 0 7290 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t_pg 0 7560 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t_pg 0 7830 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t_pg 0 8100 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t_pg 0 8370 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t_pg 0 8640 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t_pg 0 8910 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t_pg 0 9180 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t_pg 0 9450 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t_pg 0 9720 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t_pg 0 9990 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t_pg 0 10260 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t_pg 0 10530 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t_pg 0 10800 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t_pg 0 11070 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t_pg 0 11340 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t_pg 0 11610 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t_pg 0 11880 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t_pg 0 12150 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t_pg 0 12420 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t_pg 0 12690 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t_pg 0 12960 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t_pg 0 13230 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t_pg 0 13500 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t_pg 0 13770 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t_pg 0 14040 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t_pg 0 14310 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t_pg 0 14580 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t_pg 0 14850 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t_pg 0 15120 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t_pg 0 15390 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t_pg 0 15660 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t_pg 0 15930 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t_pg 0 16200 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t_pg 0 16470 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t_pg 0 16740 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t_pg 0 17010 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t_pg 0 17280 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t_pg 0 17550 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t_pg 0 17820 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t_pg 0 18090 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t_pg 0 18360 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t_pg 0 18630 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t_pg 0 18900 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t_pg 0 19170 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t_pg 0 19440 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t_pg 0 19710 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t_pg 0 19980 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t_pg 0 20250 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t_pg 0 20520 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t_pg 0 20790 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t_pg 0 21060 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t_pg 0 21330 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t_pg 0 21600 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t_pg 0 21870 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t_pg 0 22140 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t_pg 0 22410 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t_pg 0 22680 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t_pg 0 22950 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t_pg 0 23220 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t_pg 0 23490 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t_pg 0 23760 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t_pg 0 24030 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t_pg 0 24300 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t_pg 0 24570 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t_pg 0 24840 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t_pg 0 25110 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t_pg 0 25380 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t_pg 0 25650 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t_pg 0 25920 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t_pg 0 26190 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t_pg 0 26460 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t_pg 0 26730 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t_pg 0 27000 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t_pg 0 27270 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t_pg 0 27540 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t_pg 0 27810 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t_pg 0 28080 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t_pg 0 28350 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t_pg 0 28620 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t_pg 0 28890 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t_pg 0 29160 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t_pg 0 29430 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t_pg 0 29700 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t_pg 0 29970 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t_pg 0 30240 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t_pg 0 30510 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t_pg 0 30780 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t_pg 0 31050 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t_pg 0 31320 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t_pg 0 31590 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t_pg 0 31860 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t_pg 0 32130 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t_pg 0 32400 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t_pg 0 32670 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t_pg 0 32940 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t_pg 0 33210 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t_pg 0 33480 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t_pg 0 33750 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t_pg 0 34020 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t_pg 0 34290 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t_pg 0 34560 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t_pg 0 34830 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t_pg 0 35100 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t_pg 0 35370 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t_pg 0 35640 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t_pg 0 35910 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t_pg 0 36180 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t_pg 0 36450 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t_pg 0 36720 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t_pg 0 36990 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t_pg 0 37260 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t_pg 0 37530 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t_pg 0 37800 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t_pg 0 38070 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t_pg 0 38340 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t_pg 0 38610 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t_pg 0 38880 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t_pg 0 39150 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t_pg 0 39420 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t_pg 0 39690 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t_pg 0 39960 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t_pg 0 40230 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t_pg 0 40500 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t_pg 0 40770 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t_pg 0 41040 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t_pg 0 41310 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t_pg 0 41580 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t_pg 0 41850 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t_pg 0 42120 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t_pg 0 42390 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t_pg 0 42660 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t_pg 0 42930 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t_pg 0 43200 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t_pg 0 43470 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t_pg 0 43740 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t_pg 0 44010 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t_pg 0 44280 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t_pg 0 44550 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t_pg 0 44820 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t_pg 0 45090 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t_pg 0 45360 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t_pg 0 45630 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t_pg 0 45900 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t_pg 0 46170 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t_pg 0 46440 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t_pg 0 46710 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t_pg 0 46980 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t_pg 0 47250 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t_pg 0 47520 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t_pg 0 47790 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t_pg 0 48060 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t_pg 0 48330 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t_pg 0 48600 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t_pg 0 48870 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t_pg 0 49140 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t_pg 0 49410 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t_pg 0 49680 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t_pg 0 49950 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t_pg 0 50220 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t_pg 0 50490 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t_pg 0 50760 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t_pg 0 51030 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t_pg 0 51300 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t_pg 0 51570 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t_pg 0 51840 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t_pg 0 52110 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t_pg 0 52380 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t_pg 0 52650 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t_pg 0 52920 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t_pg 0 53190 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t_pg 0 53460 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t_pg 0 53730 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t_pg 0 54000 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t_pg 0 54270 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t_pg 0 54540 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t_pg 0 54810 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t_pg 0 55080 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t_pg 0 55350 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t_pg 0 55620 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t_pg 0 55890 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t_pg 0 56160 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t_pg 0 56430 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t_pg 0 56700 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t_pg 0 56970 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t_pg 0 57240 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t_pg 0 57510 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t_pg 0 57780 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t_pg 0 58050 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t_pg 0 58320 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t_pg 0 58590 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t_pg 0 58860 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t_pg 0 59130 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t_pg 0 59400 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t_pg 0 59670 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t_pg 0 59940 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t_pg 0 60210 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t_pg 0 60480 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t_pg 0 60750 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t_pg 0 61020 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t_pg 0 61290 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t_pg 0 61560 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t_pg 0 61830 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t_pg 0 62100 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t_pg 0 62370 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t_pg 0 62640 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t_pg 0 62910 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t_pg 0 63180 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t_pg 0 63450 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t_pg 0 63720 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t_pg 0 63990 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t_pg 0 64260 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t_pg 0 64530 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t_pg 0 64800 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t_pg 0 65070 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t_pg 0 65340 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t_pg 0 65610 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t_pg 0 65880 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t_pg 0 66150 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t_pg 0 66420 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t_pg 0 66690 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t_pg 0 66960 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t_pg 0 67230 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t_pg 0 67500 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t_pg 0 67770 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t_pg 0 68040 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t_pg 0 68310 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t_pg 0 68580 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t_pg 0 68850 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t_pg 0 69120 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t_pg 0 69390 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t_pg 0 69660 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t_pg 0 69930 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_260 asap7sc7p5t_pg 0 70200 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_261 asap7sc7p5t_pg 0 70470 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_262 asap7sc7p5t_pg 0 70740 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_263 asap7sc7p5t_pg 0 71010 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_264 asap7sc7p5t_pg 0 71280 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_265 asap7sc7p5t_pg 0 71550 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_266 asap7sc7p5t_pg 0 71820 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_267 asap7sc7p5t_pg 0 72090 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_268 asap7sc7p5t_pg 0 72360 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_269 asap7sc7p5t_pg 0 72630 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_270 asap7sc7p5t_pg 0 72900 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_271 asap7sc7p5t_pg 0 73170 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_272 asap7sc7p5t_pg 0 73440 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_273 asap7sc7p5t_pg 0 73710 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_274 asap7sc7p5t_pg 0 73980 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_275 asap7sc7p5t_pg 0 74250 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_276 asap7sc7p5t_pg 0 74520 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_277 asap7sc7p5t_pg 0 74790 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_278 asap7sc7p5t_pg 0 75060 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_279 asap7sc7p5t_pg 0 75330 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_280 asap7sc7p5t_pg 0 75600 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_281 asap7sc7p5t_pg 0 75870 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_282 asap7sc7p5t_pg 0 76140 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_283 asap7sc7p5t_pg 0 76410 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_284 asap7sc7p5t_pg 0 76680 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_285 asap7sc7p5t_pg 0 76950 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_286 asap7sc7p5t_pg 0 77220 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_287 asap7sc7p5t_pg 0 77490 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_288 asap7sc7p5t_pg 0 77760 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_289 asap7sc7p5t_pg 0 78030 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_290 asap7sc7p5t_pg 0 78300 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_291 asap7sc7p5t_pg 0 78570 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_292 asap7sc7p5t_pg 0 78840 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_293 asap7sc7p5t_pg 0 79110 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_294 asap7sc7p5t_pg 0 79380 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_295 asap7sc7p5t_pg 0 79650 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_296 asap7sc7p5t_pg 0 79920 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_297 asap7sc7p5t_pg 0 80190 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_298 asap7sc7p5t_pg 0 80460 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_299 asap7sc7p5t_pg 0 80730 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_300 asap7sc7p5t_pg 0 81000 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_301 asap7sc7p5t_pg 0 81270 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_302 asap7sc7p5t_pg 0 81540 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_303 asap7sc7p5t_pg 0 81810 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_304 asap7sc7p5t_pg 0 82080 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_305 asap7sc7p5t_pg 0 82350 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_306 asap7sc7p5t_pg 0 82620 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_307 asap7sc7p5t_pg 0 82890 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_308 asap7sc7p5t_pg 0 83160 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_309 asap7sc7p5t_pg 0 83430 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_310 asap7sc7p5t_pg 0 83700 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_311 asap7sc7p5t_pg 0 83970 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_312 asap7sc7p5t_pg 0 84240 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_313 asap7sc7p5t_pg 0 84510 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_314 asap7sc7p5t_pg 0 84780 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_315 asap7sc7p5t_pg 0 85050 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_316 asap7sc7p5t_pg 0 85320 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_317 asap7sc7p5t_pg 0 85590 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_318 asap7sc7p5t_pg 0 85860 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_319 asap7sc7p5t_pg 0 86130 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_320 asap7sc7p5t_pg 0 86400 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_321 asap7sc7p5t_pg 0 86670 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_322 asap7sc7p5t_pg 0 86940 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_323 asap7sc7p5t_pg 0 87210 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_324 asap7sc7p5t_pg 0 87480 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_325 asap7sc7p5t_pg 0 87750 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_326 asap7sc7p5t_pg 0 88020 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_327 asap7sc7p5t_pg 0 88290 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_328 asap7sc7p5t_pg 0 88560 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_329 asap7sc7p5t_pg 0 88830 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_330 asap7sc7p5t_pg 0 89100 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_331 asap7sc7p5t_pg 0 89370 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_332 asap7sc7p5t_pg 0 89640 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_333 asap7sc7p5t_pg 0 89910 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_334 asap7sc7p5t_pg 0 90180 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_335 asap7sc7p5t_pg 0 90450 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_336 asap7sc7p5t_pg 0 90720 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_337 asap7sc7p5t_pg 0 90990 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_338 asap7sc7p5t_pg 0 91260 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_339 asap7sc7p5t_pg 0 91530 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_340 asap7sc7p5t_pg 0 91800 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_341 asap7sc7p5t_pg 0 92070 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_342 asap7sc7p5t_pg 0 92340 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_343 asap7sc7p5t_pg 0 92610 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_344 asap7sc7p5t_pg 0 92880 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_345 asap7sc7p5t_pg 0 93150 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_346 asap7sc7p5t_pg 0 93420 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_347 asap7sc7p5t_pg 0 93690 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_348 asap7sc7p5t_pg 0 93960 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_349 asap7sc7p5t_pg 0 94230 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_350 asap7sc7p5t_pg 0 94500 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_351 asap7sc7p5t_pg 0 94770 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_352 asap7sc7p5t_pg 0 95040 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_353 asap7sc7p5t_pg 0 95310 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_354 asap7sc7p5t_pg 0 95580 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_355 asap7sc7p5t_pg 0 95850 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_356 asap7sc7p5t_pg 0 96120 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_357 asap7sc7p5t_pg 0 96390 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_358 asap7sc7p5t_pg 0 96660 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_359 asap7sc7p5t_pg 0 96930 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_360 asap7sc7p5t_pg 0 97200 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_361 asap7sc7p5t_pg 0 97470 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_362 asap7sc7p5t_pg 0 97740 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_363 asap7sc7p5t_pg 0 98010 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_364 asap7sc7p5t_pg 0 98280 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_365 asap7sc7p5t_pg 0 98550 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_366 asap7sc7p5t_pg 0 98820 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_367 asap7sc7p5t_pg 0 99090 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_368 asap7sc7p5t_pg 0 99360 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_369 asap7sc7p5t_pg 0 99630 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_370 asap7sc7p5t_pg 0 99900 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_371 asap7sc7p5t_pg 0 100170 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_372 asap7sc7p5t_pg 0 100440 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_373 asap7sc7p5t_pg 0 100710 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_374 asap7sc7p5t_pg 0 100980 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_375 asap7sc7p5t_pg 0 101250 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_376 asap7sc7p5t_pg 0 101520 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_377 asap7sc7p5t_pg 0 101790 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_378 asap7sc7p5t_pg 0 102060 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_379 asap7sc7p5t_pg 0 102330 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_380 asap7sc7p5t_pg 0 102600 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_381 asap7sc7p5t_pg 0 102870 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_382 asap7sc7p5t_pg 0 103140 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_383 asap7sc7p5t_pg 0 103410 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_384 asap7sc7p5t_pg 0 103680 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_385 asap7sc7p5t_pg 0 103950 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_386 asap7sc7p5t_pg 0 104220 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_387 asap7sc7p5t_pg 0 104490 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_388 asap7sc7p5t_pg 0 104760 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_389 asap7sc7p5t_pg 0 105030 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_390 asap7sc7p5t_pg 0 105300 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_391 asap7sc7p5t_pg 0 105570 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_392 asap7sc7p5t_pg 0 105840 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_393 asap7sc7p5t_pg 0 106110 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_394 asap7sc7p5t_pg 0 106380 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_395 asap7sc7p5t_pg 0 106650 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_396 asap7sc7p5t_pg 0 106920 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_397 asap7sc7p5t_pg 0 107190 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_398 asap7sc7p5t_pg 0 107460 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_399 asap7sc7p5t_pg 0 107730 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_400 asap7sc7p5t_pg 0 108000 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_401 asap7sc7p5t_pg 0 108270 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_402 asap7sc7p5t_pg 0 108540 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_403 asap7sc7p5t_pg 0 108810 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_404 asap7sc7p5t_pg 0 109080 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_405 asap7sc7p5t_pg 0 109350 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_406 asap7sc7p5t_pg 0 109620 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_407 asap7sc7p5t_pg 0 109890 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_408 asap7sc7p5t_pg 0 110160 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_409 asap7sc7p5t_pg 0 110430 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_410 asap7sc7p5t_pg 0 110700 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_411 asap7sc7p5t_pg 0 110970 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_412 asap7sc7p5t_pg 0 111240 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_413 asap7sc7p5t_pg 0 111510 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_414 asap7sc7p5t_pg 0 111780 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_415 asap7sc7p5t_pg 0 112050 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_416 asap7sc7p5t_pg 0 112320 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_417 asap7sc7p5t_pg 0 112590 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_418 asap7sc7p5t_pg 0 112860 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_419 asap7sc7p5t_pg 0 113130 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_420 asap7sc7p5t_pg 0 113400 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_421 asap7sc7p5t_pg 0 113670 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_422 asap7sc7p5t_pg 0 113940 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_423 asap7sc7p5t_pg 0 114210 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_424 asap7sc7p5t_pg 0 114480 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_425 asap7sc7p5t_pg 0 114750 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_426 asap7sc7p5t_pg 0 115020 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_427 asap7sc7p5t_pg 0 115290 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_428 asap7sc7p5t_pg 0 115560 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_429 asap7sc7p5t_pg 0 115830 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_430 asap7sc7p5t_pg 0 116100 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_431 asap7sc7p5t_pg 0 116370 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_432 asap7sc7p5t_pg 0 116640 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_433 asap7sc7p5t_pg 0 116910 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_434 asap7sc7p5t_pg 0 117180 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_435 asap7sc7p5t_pg 0 117450 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_436 asap7sc7p5t_pg 0 117720 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_437 asap7sc7p5t_pg 0 117990 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_438 asap7sc7p5t_pg 0 118260 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_439 asap7sc7p5t_pg 0 118530 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_440 asap7sc7p5t_pg 0 118800 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_441 asap7sc7p5t_pg 0 119070 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_442 asap7sc7p5t_pg 0 119340 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_443 asap7sc7p5t_pg 0 119610 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_444 asap7sc7p5t_pg 0 119880 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_445 asap7sc7p5t_pg 0 120150 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_446 asap7sc7p5t_pg 0 120420 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_447 asap7sc7p5t_pg 0 120690 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_448 asap7sc7p5t_pg 0 120960 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_449 asap7sc7p5t_pg 0 121230 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_450 asap7sc7p5t_pg 0 121500 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_451 asap7sc7p5t_pg 0 121770 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_452 asap7sc7p5t_pg 0 122040 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_453 asap7sc7p5t_pg 0 122310 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_454 asap7sc7p5t_pg 0 122580 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_455 asap7sc7p5t_pg 0 122850 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_456 asap7sc7p5t_pg 0 123120 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_457 asap7sc7p5t_pg 0 123390 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_458 asap7sc7p5t_pg 0 123660 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_459 asap7sc7p5t_pg 0 123930 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_460 asap7sc7p5t_pg 0 124200 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_461 asap7sc7p5t_pg 0 124470 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_462 asap7sc7p5t_pg 0 124740 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_463 asap7sc7p5t_pg 0 125010 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_464 asap7sc7p5t_pg 0 125280 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_465 asap7sc7p5t_pg 0 125550 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_466 asap7sc7p5t_pg 0 125820 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_467 asap7sc7p5t_pg 0 126090 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_468 asap7sc7p5t_pg 0 126360 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_469 asap7sc7p5t_pg 0 126630 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_470 asap7sc7p5t_pg 0 126900 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_471 asap7sc7p5t_pg 0 127170 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_472 asap7sc7p5t_pg 0 127440 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_473 asap7sc7p5t_pg 0 127710 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_474 asap7sc7p5t_pg 0 127980 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_475 asap7sc7p5t_pg 0 128250 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_476 asap7sc7p5t_pg 0 128520 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_477 asap7sc7p5t_pg 0 128790 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_478 asap7sc7p5t_pg 0 129060 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_479 asap7sc7p5t_pg 0 129330 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_480 asap7sc7p5t_pg 0 129600 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_481 asap7sc7p5t_pg 0 129870 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_482 asap7sc7p5t_pg 0 130140 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_483 asap7sc7p5t_pg 0 130410 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_484 asap7sc7p5t_pg 0 130680 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_485 asap7sc7p5t_pg 0 130950 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_486 asap7sc7p5t_pg 0 131220 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_487 asap7sc7p5t_pg 0 131490 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_488 asap7sc7p5t_pg 0 131760 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_489 asap7sc7p5t_pg 0 132030 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_490 asap7sc7p5t_pg 0 132300 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_491 asap7sc7p5t_pg 0 132570 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_492 asap7sc7p5t_pg 0 132840 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_493 asap7sc7p5t_pg 0 133110 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_494 asap7sc7p5t_pg 0 133380 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_495 asap7sc7p5t_pg 0 133650 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_496 asap7sc7p5t_pg 0 133920 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_497 asap7sc7p5t_pg 0 134190 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_498 asap7sc7p5t_pg 0 134460 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_499 asap7sc7p5t_pg 0 134730 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_500 asap7sc7p5t_pg 0 135000 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_501 asap7sc7p5t_pg 0 135270 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_502 asap7sc7p5t_pg 0 135540 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_503 asap7sc7p5t_pg 0 135810 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_504 asap7sc7p5t_pg 0 136080 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_505 asap7sc7p5t_pg 0 136350 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_506 asap7sc7p5t_pg 0 136620 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_507 asap7sc7p5t_pg 0 136890 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_508 asap7sc7p5t_pg 0 137160 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_509 asap7sc7p5t_pg 0 137430 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_510 asap7sc7p5t_pg 0 137700 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_511 asap7sc7p5t_pg 0 137970 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_512 asap7sc7p5t_pg 0 138240 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_513 asap7sc7p5t_pg 0 138510 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_514 asap7sc7p5t_pg 0 138780 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_515 asap7sc7p5t_pg 0 139050 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_516 asap7sc7p5t_pg 0 139320 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_517 asap7sc7p5t_pg 0 139590 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_518 asap7sc7p5t_pg 0 139860 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_519 asap7sc7p5t_pg 0 140130 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_520 asap7sc7p5t_pg 0 140400 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_521 asap7sc7p5t_pg 0 140670 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_522 asap7sc7p5t_pg 0 140940 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_523 asap7sc7p5t_pg 0 141210 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_524 asap7sc7p5t_pg 0 141480 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_525 asap7sc7p5t_pg 0 141750 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_526 asap7sc7p5t_pg 0 142020 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_527 asap7sc7p5t_pg 0 142290 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_528 asap7sc7p5t_pg 0 142560 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_529 asap7sc7p5t_pg 0 142830 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_530 asap7sc7p5t_pg 0 143100 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_531 asap7sc7p5t_pg 0 143370 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_532 asap7sc7p5t_pg 0 143640 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_533 asap7sc7p5t_pg 0 143910 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_534 asap7sc7p5t_pg 0 144180 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_535 asap7sc7p5t_pg 0 144450 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_536 asap7sc7p5t_pg 0 144720 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_537 asap7sc7p5t_pg 0 144990 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_538 asap7sc7p5t_pg 0 145260 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_539 asap7sc7p5t_pg 0 145530 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_540 asap7sc7p5t_pg 0 145800 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_541 asap7sc7p5t_pg 0 146070 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_542 asap7sc7p5t_pg 0 146340 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_543 asap7sc7p5t_pg 0 146610 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_544 asap7sc7p5t_pg 0 146880 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_545 asap7sc7p5t_pg 0 147150 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_546 asap7sc7p5t_pg 0 147420 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_547 asap7sc7p5t_pg 0 147690 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_548 asap7sc7p5t_pg 0 147960 N DO 5000 BY 1 STEP 54 0 ;
ROW ROW_549 asap7sc7p5t_pg 0 148230 N DO 5000 BY 1 STEP 54 0 ;
COMPONENTS 5 ;
    - u_port1 mtna_port + FIXED ( 0 0 ) N ;
    - u_port0 mtna_port + FIXED ( 72000 0 ) N ;
    - u_ram_a fakeram_256x64 + FIXED ( 100000 0 ) N ;
    - u_ram_b fakeram_256x64 + FIXED ( 200000 10000 ) FN ;
    - u_ram_c fakeram_256x64 + FIXED ( 205000 12000 ) N ;
END COMPONENTS
PINS 2 ;
    - port1_rx_data[0] + NET port1_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -200 ) ( 12 200 )
        + FIXED ( 1000 149800 ) N ;
    - port0_rx_data[0] + NET port0_rx_data[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -12 -200 ) ( 12 200 )
        + FIXED ( 80000 149800 ) N ;
END PINS
NETS 0 ;
END NETS
END DESIGN
