# ==============================================================================
#  hcu_slice.def  Slice floorplan that check_floorplan must fail
# ==============================================================================

VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN hcu_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 72144 72360 ) ;

ROW ROW_0 asap7sc7p5t 1080 1080 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1080 1350 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 1080 1620 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 1080 1890 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 1080 2160 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 1080 2430 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 1080 2700 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 1080 2970 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 1080 3240 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 1080 3510 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 1080 3780 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 1080 4050 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 1080 4320 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 1080 4590 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 1080 4860 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 1080 5130 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 1080 5400 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 1080 5670 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 1080 5940 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 1080 6210 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 1080 6480 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 1080 6750 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 1080 7020 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 1080 7290 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 1080 7560 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 1080 7830 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 1080 8100 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 1080 8370 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 1080 8640 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 1080 8910 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 1080 9180 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 1080 9450 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 1080 9720 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 1080 9990 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 1080 10260 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 1080 10530 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 1080 10800 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 1080 11070 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 1080 11340 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 1080 11610 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 1080 11880 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 1080 12150 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 1080 12420 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 1080 12690 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 1080 12960 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 1080 13230 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 1080 13500 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 1080 13770 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 1080 14040 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 1080 14310 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 1080 14580 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 1080 14850 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 1080 15120 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 1080 15390 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 1080 15660 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 1080 15930 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 1080 16200 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 1080 16470 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 1080 16740 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 1080 17010 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 1080 17280 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 1080 17550 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 1080 17820 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 1080 18090 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 1080 18360 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 1080 18630 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 1080 18900 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 1080 19170 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 1080 19440 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 1080 19710 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 1080 19980 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 1080 20250 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 1080 20520 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 1080 20790 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 1080 21060 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 1080 21330 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 1080 21600 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 1080 21870 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 1080 22140 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 1080 22410 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 1080 22680 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 1080 22950 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 1080 23220 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 1080 23490 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 1080 23760 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 1080 24030 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 1080 24300 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 1080 24570 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 1080 24840 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 1080 25110 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 1080 25380 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 1080 25650 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 1080 25920 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 1080 26190 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 1080 26460 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 1080 26730 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 1080 27000 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 1080 27270 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 1080 27540 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 1080 27810 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 1080 28080 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 1080 28350 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 1080 28620 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 1080 28890 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 1080 29160 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 1080 29430 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 1080 29700 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 1080 29970 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 1080 30240 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 1080 30510 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 1080 30780 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 1080 31050 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 1080 31320 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 1080 31590 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 1080 31860 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 1080 32130 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 1080 32400 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 1080 32670 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 1080 32940 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 1080 33210 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 1080 33480 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 1080 33750 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 1080 34020 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 1080 34290 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 1080 34560 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 1080 34830 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 1080 35100 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 1080 35370 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 1080 35640 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 1080 35910 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 1080 36180 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 1080 36450 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 1080 36720 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 1080 36990 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 1080 37260 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 1080 37530 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 1080 37800 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 1080 38070 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 1080 38340 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 1080 38610 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 1080 38880 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 1080 39150 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 1080 39420 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 1080 39690 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_144 asap7sc7p5t 1080 39960 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_145 asap7sc7p5t 1080 40230 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_146 asap7sc7p5t 1080 40500 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_147 asap7sc7p5t 1080 40770 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_148 asap7sc7p5t 1080 41040 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_149 asap7sc7p5t 1080 41310 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_150 asap7sc7p5t 1080 41580 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_151 asap7sc7p5t 1080 41850 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_152 asap7sc7p5t 1080 42120 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_153 asap7sc7p5t 1080 42390 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_154 asap7sc7p5t 1080 42660 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_155 asap7sc7p5t 1080 42930 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_156 asap7sc7p5t 1080 43200 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_157 asap7sc7p5t 1080 43470 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_158 asap7sc7p5t 1080 43740 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_159 asap7sc7p5t 1080 44010 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_160 asap7sc7p5t 1080 44280 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_161 asap7sc7p5t 1080 44550 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_162 asap7sc7p5t 1080 44820 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_163 asap7sc7p5t 1080 45090 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_164 asap7sc7p5t 1080 45360 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_165 asap7sc7p5t 1080 45630 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_166 asap7sc7p5t 1080 45900 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_167 asap7sc7p5t 1080 46170 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_168 asap7sc7p5t 1080 46440 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_169 asap7sc7p5t 1080 46710 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_170 asap7sc7p5t 1080 46980 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_171 asap7sc7p5t 1080 47250 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_172 asap7sc7p5t 1080 47520 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_173 asap7sc7p5t 1080 47790 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_174 asap7sc7p5t 1080 48060 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_175 asap7sc7p5t 1080 48330 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_176 asap7sc7p5t 1080 48600 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_177 asap7sc7p5t 1080 48870 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_178 asap7sc7p5t 1080 49140 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_179 asap7sc7p5t 1080 49410 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_180 asap7sc7p5t 1080 49680 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_181 asap7sc7p5t 1080 49950 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_182 asap7sc7p5t 1080 50220 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_183 asap7sc7p5t 1080 50490 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_184 asap7sc7p5t 1080 50760 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_185 asap7sc7p5t 1080 51030 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_186 asap7sc7p5t 1080 51300 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_187 asap7sc7p5t 1080 51570 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_188 asap7sc7p5t 1080 51840 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_189 asap7sc7p5t 1080 52110 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_190 asap7sc7p5t 1080 52380 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_191 asap7sc7p5t 1080 52650 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_192 asap7sc7p5t 1080 52920 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_193 asap7sc7p5t 1080 53190 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_194 asap7sc7p5t 1080 53460 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_195 asap7sc7p5t 1080 53730 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_196 asap7sc7p5t 1080 54000 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_197 asap7sc7p5t 1080 54270 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_198 asap7sc7p5t 1080 54540 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_199 asap7sc7p5t 1080 54810 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_200 asap7sc7p5t 1080 55080 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_201 asap7sc7p5t 1080 55350 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_202 asap7sc7p5t 1080 55620 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_203 asap7sc7p5t 1080 55890 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_204 asap7sc7p5t 1080 56160 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_205 asap7sc7p5t 1080 56430 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_206 asap7sc7p5t 1080 56700 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_207 asap7sc7p5t 1080 56970 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_208 asap7sc7p5t 1080 57240 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_209 asap7sc7p5t 1080 57510 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_210 asap7sc7p5t 1080 57780 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_211 asap7sc7p5t 1080 58050 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_212 asap7sc7p5t 1080 58320 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_213 asap7sc7p5t 1080 58590 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_214 asap7sc7p5t 1080 58860 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_215 asap7sc7p5t 1080 59130 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_216 asap7sc7p5t 1080 59400 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_217 asap7sc7p5t 1080 59670 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_218 asap7sc7p5t 1080 59940 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_219 asap7sc7p5t 1080 60210 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_220 asap7sc7p5t 1080 60480 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_221 asap7sc7p5t 1080 60750 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_222 asap7sc7p5t 1080 61020 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_223 asap7sc7p5t 1080 61290 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_224 asap7sc7p5t 1080 61560 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_225 asap7sc7p5t 1080 61830 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_226 asap7sc7p5t 1080 62100 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_227 asap7sc7p5t 1080 62370 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_228 asap7sc7p5t 1080 62640 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_229 asap7sc7p5t 1080 62910 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_230 asap7sc7p5t 1080 63180 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_231 asap7sc7p5t 1080 63450 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_232 asap7sc7p5t 1080 63720 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_233 asap7sc7p5t 1080 63990 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_234 asap7sc7p5t 1080 64260 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_235 asap7sc7p5t 1080 64530 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_236 asap7sc7p5t 1080 64800 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_237 asap7sc7p5t 1080 65070 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_238 asap7sc7p5t 1080 65340 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_239 asap7sc7p5t 1080 65610 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_240 asap7sc7p5t 1080 65880 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_241 asap7sc7p5t 1080 66150 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_242 asap7sc7p5t 1080 66420 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_243 asap7sc7p5t 1080 66690 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_244 asap7sc7p5t 1080 66960 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_245 asap7sc7p5t 1080 67230 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_246 asap7sc7p5t 1080 67500 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_247 asap7sc7p5t 1080 67770 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_248 asap7sc7p5t 1080 68040 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_249 asap7sc7p5t 1080 68310 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_250 asap7sc7p5t 1080 68580 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_251 asap7sc7p5t 1080 68850 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_252 asap7sc7p5t 1080 69120 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_253 asap7sc7p5t 1080 69390 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_254 asap7sc7p5t 1080 69660 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_255 asap7sc7p5t 1080 69930 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_256 asap7sc7p5t 1080 70200 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_257 asap7sc7p5t 1080 70470 N DO 1296 BY 1 STEP 54 0 ;
ROW ROW_258 asap7sc7p5t 1080 70740 FS DO 1296 BY 1 STEP 54 0 ;
ROW ROW_259 asap7sc7p5t 1080 71010 N DO 1296 BY 1 STEP 54 0 ;

COMPONENTS 7 ;
- sram_0 fakeregfile_128x64 + FIXED ( 16014 37680 ) FN ;
- sram_1 fakeregfile_128x64 + FIXED ( 35174 37680 ) N ;
- sram_2 fakeregfile_128x64 + FIXED ( 43534 37680 ) N ;
- sram_3 fakeregfile_128x64 + FIXED ( 62694 37680 ) N ;
- flop_a SDFHx1_ASAP7_75t_L + PLACED ( 10044 10260 ) FS ;
- flop_b SDFHx1_ASAP7_75t_L + PLACED ( 24948 50220 ) FS ;
- valid_reg DFFHQNx1_ASAP7_75t_L + PLACED ( 30024 20250 ) FS ;
END COMPONENTS

PINS 6 ;
- clk + NET clk + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 )
  + PLACED ( 12 36180 ) N ;
- scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 )
  + PLACED ( 12 40032 ) N ;
- scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 )
  + PLACED ( 12 40128 ) N ;
- scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 )
  + PLACED ( 12 40224 ) N ;
- upd_valid[0] + NET upd_valid[0] + DIRECTION INPUT + USE SIGNAL
  + LAYER M4 ( -12 -12 ) ( 12 12 )
  + PLACED ( 72132 20016 ) N ;
- rdo_valid + NET rdo_valid + DIRECTION OUTPUT + USE SIGNAL
  + LAYER M6 ( -12 -12 ) ( 12 12 )
  + PLACED ( 12 60032 ) N ;
END PINS

NETS 6 ;
- clk ( PIN clk ) ( flop_a CLK ) ( flop_b CLK ) ( valid_reg CLK ) ;
- scan_en ( PIN scan_en ) ( flop_a SE ) ( flop_b SE ) ;
- scan_in[0] ( PIN scan_in[0] ) ( flop_a SI ) ;
- chain_0 ( flop_a QN ) ( flop_b SI ) ;
- scan_out[0] ( PIN scan_out[0] ) ( flop_b QN ) ;
- upd_valid[0] ( PIN upd_valid[0] ) ( valid_reg D ) ;
END NETS

END DESIGN
