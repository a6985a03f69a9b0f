VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rapla_frm ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 2610000 2610000 ) ;
ROW ROW_0 CoreSite 380160 381780 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 380160 385560 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 380160 389340 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 380160 393120 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 380160 396900 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 380160 400680 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 380160 404460 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 380160 408240 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 380160 412020 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 380160 415800 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 380160 419580 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 380160 423360 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 380160 427140 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 380160 430920 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 380160 434700 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 380160 438480 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 380160 442260 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 380160 446040 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 380160 449820 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 380160 453600 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 380160 457380 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 380160 461160 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 380160 464940 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 380160 468720 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 380160 472500 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 380160 476280 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 380160 480060 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 380160 483840 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 380160 487620 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 380160 491400 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 380160 495180 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 380160 498960 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 380160 502740 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 380160 506520 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 380160 510300 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 380160 514080 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 380160 517860 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 380160 521640 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 380160 525420 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 380160 529200 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 380160 532980 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 380160 536760 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 380160 540540 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 380160 544320 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 380160 548100 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 380160 551880 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 380160 555660 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 380160 559440 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 380160 563220 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 380160 567000 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 380160 570780 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 380160 574560 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 380160 578340 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 380160 582120 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 380160 585900 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 380160 589680 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 380160 593460 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 380160 597240 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 380160 601020 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 380160 604800 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 380160 608580 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 380160 612360 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 380160 616140 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 380160 619920 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 380160 623700 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 380160 627480 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 380160 631260 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 380160 635040 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 380160 638820 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 380160 642600 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 380160 646380 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 380160 650160 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 380160 653940 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 380160 657720 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 380160 661500 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 380160 665280 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 380160 669060 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 380160 672840 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 380160 676620 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 380160 680400 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 380160 684180 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 380160 687960 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 380160 691740 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 380160 695520 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 380160 699300 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 380160 703080 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 380160 706860 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 380160 710640 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 380160 714420 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 380160 718200 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 380160 721980 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 380160 725760 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 380160 729540 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 380160 733320 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 380160 737100 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 380160 740880 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 380160 744660 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 380160 748440 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 380160 752220 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 380160 756000 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_100 CoreSite 380160 759780 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_101 CoreSite 380160 763560 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_102 CoreSite 380160 767340 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_103 CoreSite 380160 771120 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_104 CoreSite 380160 774900 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_105 CoreSite 380160 778680 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_106 CoreSite 380160 782460 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_107 CoreSite 380160 786240 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_108 CoreSite 380160 790020 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_109 CoreSite 380160 793800 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_110 CoreSite 380160 797580 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_111 CoreSite 380160 801360 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_112 CoreSite 380160 805140 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_113 CoreSite 380160 808920 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_114 CoreSite 380160 812700 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_115 CoreSite 380160 816480 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_116 CoreSite 380160 820260 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_117 CoreSite 380160 824040 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_118 CoreSite 380160 827820 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_119 CoreSite 380160 831600 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_120 CoreSite 380160 835380 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_121 CoreSite 380160 839160 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_122 CoreSite 380160 842940 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_123 CoreSite 380160 846720 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_124 CoreSite 380160 850500 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_125 CoreSite 380160 854280 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_126 CoreSite 380160 858060 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_127 CoreSite 380160 861840 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_128 CoreSite 380160 865620 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_129 CoreSite 380160 869400 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_130 CoreSite 380160 873180 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_131 CoreSite 380160 876960 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_132 CoreSite 380160 880740 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_133 CoreSite 380160 884520 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_134 CoreSite 380160 888300 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_135 CoreSite 380160 892080 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_136 CoreSite 380160 895860 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_137 CoreSite 380160 899640 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_138 CoreSite 380160 903420 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_139 CoreSite 380160 907200 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_140 CoreSite 380160 910980 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_141 CoreSite 380160 914760 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_142 CoreSite 380160 918540 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_143 CoreSite 380160 922320 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_144 CoreSite 380160 926100 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_145 CoreSite 380160 929880 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_146 CoreSite 380160 933660 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_147 CoreSite 380160 937440 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_148 CoreSite 380160 941220 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_149 CoreSite 380160 945000 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_150 CoreSite 380160 948780 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_151 CoreSite 380160 952560 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_152 CoreSite 380160 956340 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_153 CoreSite 380160 960120 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_154 CoreSite 380160 963900 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_155 CoreSite 380160 967680 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_156 CoreSite 380160 971460 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_157 CoreSite 380160 975240 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_158 CoreSite 380160 979020 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_159 CoreSite 380160 982800 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_160 CoreSite 380160 986580 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_161 CoreSite 380160 990360 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_162 CoreSite 380160 994140 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_163 CoreSite 380160 997920 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_164 CoreSite 380160 1001700 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_165 CoreSite 380160 1005480 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_166 CoreSite 380160 1009260 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_167 CoreSite 380160 1013040 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_168 CoreSite 380160 1016820 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_169 CoreSite 380160 1020600 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_170 CoreSite 380160 1024380 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_171 CoreSite 380160 1028160 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_172 CoreSite 380160 1031940 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_173 CoreSite 380160 1035720 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_174 CoreSite 380160 1039500 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_175 CoreSite 380160 1043280 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_176 CoreSite 380160 1047060 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_177 CoreSite 380160 1050840 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_178 CoreSite 380160 1054620 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_179 CoreSite 380160 1058400 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_180 CoreSite 380160 1062180 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_181 CoreSite 380160 1065960 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_182 CoreSite 380160 1069740 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_183 CoreSite 380160 1073520 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_184 CoreSite 380160 1077300 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_185 CoreSite 380160 1081080 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_186 CoreSite 380160 1084860 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_187 CoreSite 380160 1088640 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_188 CoreSite 380160 1092420 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_189 CoreSite 380160 1096200 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_190 CoreSite 380160 1099980 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_191 CoreSite 380160 1103760 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_192 CoreSite 380160 1107540 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_193 CoreSite 380160 1111320 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_194 CoreSite 380160 1115100 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_195 CoreSite 380160 1118880 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_196 CoreSite 380160 1122660 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_197 CoreSite 380160 1126440 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_198 CoreSite 380160 1130220 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_199 CoreSite 380160 1134000 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_200 CoreSite 380160 1137780 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_201 CoreSite 380160 1141560 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_202 CoreSite 380160 1145340 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_203 CoreSite 380160 1149120 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_204 CoreSite 380160 1152900 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_205 CoreSite 380160 1156680 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_206 CoreSite 380160 1160460 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_207 CoreSite 380160 1164240 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_208 CoreSite 380160 1168020 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_209 CoreSite 380160 1171800 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_210 CoreSite 380160 1175580 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_211 CoreSite 380160 1179360 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_212 CoreSite 380160 1183140 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_213 CoreSite 380160 1186920 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_214 CoreSite 380160 1190700 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_215 CoreSite 380160 1194480 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_216 CoreSite 380160 1198260 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_217 CoreSite 380160 1202040 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_218 CoreSite 380160 1205820 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_219 CoreSite 380160 1209600 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_220 CoreSite 380160 1213380 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_221 CoreSite 380160 1217160 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_222 CoreSite 380160 1220940 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_223 CoreSite 380160 1224720 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_224 CoreSite 380160 1228500 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_225 CoreSite 380160 1232280 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_226 CoreSite 380160 1236060 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_227 CoreSite 380160 1239840 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_228 CoreSite 380160 1243620 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_229 CoreSite 380160 1247400 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_230 CoreSite 380160 1251180 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_231 CoreSite 380160 1254960 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_232 CoreSite 380160 1258740 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_233 CoreSite 380160 1262520 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_234 CoreSite 380160 1266300 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_235 CoreSite 380160 1270080 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_236 CoreSite 380160 1273860 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_237 CoreSite 380160 1277640 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_238 CoreSite 380160 1281420 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_239 CoreSite 380160 1285200 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_240 CoreSite 380160 1288980 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_241 CoreSite 380160 1292760 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_242 CoreSite 380160 1296540 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_243 CoreSite 380160 1300320 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_244 CoreSite 380160 1304100 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_245 CoreSite 380160 1307880 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_246 CoreSite 380160 1311660 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_247 CoreSite 380160 1315440 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_248 CoreSite 380160 1319220 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_249 CoreSite 380160 1323000 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_250 CoreSite 380160 1326780 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_251 CoreSite 380160 1330560 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_252 CoreSite 380160 1334340 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_253 CoreSite 380160 1338120 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_254 CoreSite 380160 1341900 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_255 CoreSite 380160 1345680 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_256 CoreSite 380160 1349460 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_257 CoreSite 380160 1353240 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_258 CoreSite 380160 1357020 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_259 CoreSite 380160 1360800 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_260 CoreSite 380160 1364580 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_261 CoreSite 380160 1368360 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_262 CoreSite 380160 1372140 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_263 CoreSite 380160 1375920 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_264 CoreSite 380160 1379700 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_265 CoreSite 380160 1383480 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_266 CoreSite 380160 1387260 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_267 CoreSite 380160 1391040 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_268 CoreSite 380160 1394820 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_269 CoreSite 380160 1398600 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_270 CoreSite 380160 1402380 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_271 CoreSite 380160 1406160 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_272 CoreSite 380160 1409940 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_273 CoreSite 380160 1413720 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_274 CoreSite 380160 1417500 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_275 CoreSite 380160 1421280 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_276 CoreSite 380160 1425060 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_277 CoreSite 380160 1428840 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_278 CoreSite 380160 1432620 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_279 CoreSite 380160 1436400 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_280 CoreSite 380160 1440180 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_281 CoreSite 380160 1443960 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_282 CoreSite 380160 1447740 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_283 CoreSite 380160 1451520 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_284 CoreSite 380160 1455300 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_285 CoreSite 380160 1459080 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_286 CoreSite 380160 1462860 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_287 CoreSite 380160 1466640 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_288 CoreSite 380160 1470420 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_289 CoreSite 380160 1474200 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_290 CoreSite 380160 1477980 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_291 CoreSite 380160 1481760 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_292 CoreSite 380160 1485540 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_293 CoreSite 380160 1489320 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_294 CoreSite 380160 1493100 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_295 CoreSite 380160 1496880 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_296 CoreSite 380160 1500660 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_297 CoreSite 380160 1504440 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_298 CoreSite 380160 1508220 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_299 CoreSite 380160 1512000 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_300 CoreSite 380160 1515780 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_301 CoreSite 380160 1519560 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_302 CoreSite 380160 1523340 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_303 CoreSite 380160 1527120 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_304 CoreSite 380160 1530900 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_305 CoreSite 380160 1534680 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_306 CoreSite 380160 1538460 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_307 CoreSite 380160 1542240 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_308 CoreSite 380160 1546020 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_309 CoreSite 380160 1549800 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_310 CoreSite 380160 1553580 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_311 CoreSite 380160 1557360 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_312 CoreSite 380160 1561140 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_313 CoreSite 380160 1564920 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_314 CoreSite 380160 1568700 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_315 CoreSite 380160 1572480 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_316 CoreSite 380160 1576260 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_317 CoreSite 380160 1580040 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_318 CoreSite 380160 1583820 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_319 CoreSite 380160 1587600 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_320 CoreSite 380160 1591380 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_321 CoreSite 380160 1595160 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_322 CoreSite 380160 1598940 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_323 CoreSite 380160 1602720 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_324 CoreSite 380160 1606500 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_325 CoreSite 380160 1610280 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_326 CoreSite 380160 1614060 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_327 CoreSite 380160 1617840 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_328 CoreSite 380160 1621620 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_329 CoreSite 380160 1625400 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_330 CoreSite 380160 1629180 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_331 CoreSite 380160 1632960 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_332 CoreSite 380160 1636740 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_333 CoreSite 380160 1640520 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_334 CoreSite 380160 1644300 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_335 CoreSite 380160 1648080 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_336 CoreSite 380160 1651860 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_337 CoreSite 380160 1655640 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_338 CoreSite 380160 1659420 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_339 CoreSite 380160 1663200 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_340 CoreSite 380160 1666980 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_341 CoreSite 380160 1670760 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_342 CoreSite 380160 1674540 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_343 CoreSite 380160 1678320 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_344 CoreSite 380160 1682100 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_345 CoreSite 380160 1685880 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_346 CoreSite 380160 1689660 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_347 CoreSite 380160 1693440 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_348 CoreSite 380160 1697220 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_349 CoreSite 380160 1701000 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_350 CoreSite 380160 1704780 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_351 CoreSite 380160 1708560 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_352 CoreSite 380160 1712340 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_353 CoreSite 380160 1716120 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_354 CoreSite 380160 1719900 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_355 CoreSite 380160 1723680 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_356 CoreSite 380160 1727460 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_357 CoreSite 380160 1731240 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_358 CoreSite 380160 1735020 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_359 CoreSite 380160 1738800 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_360 CoreSite 380160 1742580 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_361 CoreSite 380160 1746360 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_362 CoreSite 380160 1750140 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_363 CoreSite 380160 1753920 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_364 CoreSite 380160 1757700 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_365 CoreSite 380160 1761480 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_366 CoreSite 380160 1765260 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_367 CoreSite 380160 1769040 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_368 CoreSite 380160 1772820 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_369 CoreSite 380160 1776600 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_370 CoreSite 380160 1780380 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_371 CoreSite 380160 1784160 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_372 CoreSite 380160 1787940 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_373 CoreSite 380160 1791720 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_374 CoreSite 380160 1795500 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_375 CoreSite 380160 1799280 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_376 CoreSite 380160 1803060 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_377 CoreSite 380160 1806840 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_378 CoreSite 380160 1810620 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_379 CoreSite 380160 1814400 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_380 CoreSite 380160 1818180 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_381 CoreSite 380160 1821960 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_382 CoreSite 380160 1825740 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_383 CoreSite 380160 1829520 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_384 CoreSite 380160 1833300 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_385 CoreSite 380160 1837080 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_386 CoreSite 380160 1840860 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_387 CoreSite 380160 1844640 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_388 CoreSite 380160 1848420 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_389 CoreSite 380160 1852200 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_390 CoreSite 380160 1855980 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_391 CoreSite 380160 1859760 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_392 CoreSite 380160 1863540 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_393 CoreSite 380160 1867320 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_394 CoreSite 380160 1871100 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_395 CoreSite 380160 1874880 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_396 CoreSite 380160 1878660 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_397 CoreSite 380160 1882440 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_398 CoreSite 380160 1886220 N DO 3851 BY 1 STEP 480 0 ;
ROW ROW_399 CoreSite 380160 1890000 N DO 3851 BY 1 STEP 480 0 ;
COMPONENTS 8 ;
    - u_pad_line_clk.u_cell sg13g2_IOPadIn + FIXED ( 2208000 140000 ) N ;
    - u_pad_line_data_0.u_cell sg13g2_IOPadIn + FIXED ( 2126000 140000 ) N ;
    - u_pad_tdo.g_cell.u_cell sg13g2_IOPadOut16mA + FIXED ( 140000 1200000 ) W ;
    - u_es_ram0.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 400000 721980 ) W ;
    - u_es_ram1.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1163520 721980 ) FS ;
    - u_df_ram.u_sram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 1455360 2022300 ) N ;
    - u_line_core.capture_reg sg13g2_sdfrbpq_1 + PLACED ( 500160 400680 ) N ;
    - u_sys_core.state_reg sg13g2_sdfrbpq_1 + PLACED ( 900000 900360 ) N ;
END COMPONENTS
BLOCKAGES 1 ;
    - PLACEMENT + COMPONENT u_es_ram1.u_sram RECT ( 1153520 711980 ) ( 1876350 868950 ) ;
END BLOCKAGES
END DESIGN
