VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN spares_bad ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 40000 ) ;
ROW ROW_0 asap7sc7p5t 540 540 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 540 810 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 540 1080 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 540 1350 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_4 asap7sc7p5t 540 1620 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_5 asap7sc7p5t 540 1890 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_6 asap7sc7p5t 540 2160 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_7 asap7sc7p5t 540 2430 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_8 asap7sc7p5t 540 2700 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_9 asap7sc7p5t 540 2970 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_10 asap7sc7p5t 540 3240 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_11 asap7sc7p5t 540 3510 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_12 asap7sc7p5t 540 3780 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_13 asap7sc7p5t 540 4050 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_14 asap7sc7p5t 540 4320 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_15 asap7sc7p5t 540 4590 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_16 asap7sc7p5t 540 4860 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_17 asap7sc7p5t 540 5130 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_18 asap7sc7p5t 540 5400 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_19 asap7sc7p5t 540 5670 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_20 asap7sc7p5t 540 5940 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_21 asap7sc7p5t 540 6210 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_22 asap7sc7p5t 540 6480 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_23 asap7sc7p5t 540 6750 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_24 asap7sc7p5t 540 7020 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_25 asap7sc7p5t 540 7290 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_26 asap7sc7p5t 540 7560 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_27 asap7sc7p5t 540 7830 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_28 asap7sc7p5t 540 8100 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_29 asap7sc7p5t 540 8370 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_30 asap7sc7p5t 540 8640 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_31 asap7sc7p5t 540 8910 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_32 asap7sc7p5t 540 9180 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_33 asap7sc7p5t 540 9450 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_34 asap7sc7p5t 540 9720 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_35 asap7sc7p5t 540 9990 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_36 asap7sc7p5t 540 10260 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_37 asap7sc7p5t 540 10530 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_38 asap7sc7p5t 540 10800 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_39 asap7sc7p5t 540 11070 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_40 asap7sc7p5t 540 11340 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_41 asap7sc7p5t 540 11610 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_42 asap7sc7p5t 540 11880 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_43 asap7sc7p5t 540 12150 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_44 asap7sc7p5t 540 12420 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_45 asap7sc7p5t 540 12690 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_46 asap7sc7p5t 540 12960 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_47 asap7sc7p5t 540 13230 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_48 asap7sc7p5t 540 13500 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_49 asap7sc7p5t 540 13770 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_50 asap7sc7p5t 540 14040 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_51 asap7sc7p5t 540 14310 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_52 asap7sc7p5t 540 14580 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_53 asap7sc7p5t 540 14850 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_54 asap7sc7p5t 540 15120 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_55 asap7sc7p5t 540 15390 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_56 asap7sc7p5t 540 15660 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_57 asap7sc7p5t 540 15930 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_58 asap7sc7p5t 540 16200 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_59 asap7sc7p5t 540 16470 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_60 asap7sc7p5t 540 16740 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_61 asap7sc7p5t 540 17010 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_62 asap7sc7p5t 540 17280 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_63 asap7sc7p5t 540 17550 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_64 asap7sc7p5t 540 17820 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_65 asap7sc7p5t 540 18090 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_66 asap7sc7p5t 540 18360 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_67 asap7sc7p5t 540 18630 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_68 asap7sc7p5t 540 18900 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_69 asap7sc7p5t 540 19170 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_70 asap7sc7p5t 540 19440 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_71 asap7sc7p5t 540 19710 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_72 asap7sc7p5t 540 19980 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_73 asap7sc7p5t 540 20250 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_74 asap7sc7p5t 540 20520 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_75 asap7sc7p5t 540 20790 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_76 asap7sc7p5t 540 21060 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_77 asap7sc7p5t 540 21330 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_78 asap7sc7p5t 540 21600 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_79 asap7sc7p5t 540 21870 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_80 asap7sc7p5t 540 22140 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_81 asap7sc7p5t 540 22410 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_82 asap7sc7p5t 540 22680 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_83 asap7sc7p5t 540 22950 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_84 asap7sc7p5t 540 23220 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_85 asap7sc7p5t 540 23490 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_86 asap7sc7p5t 540 23760 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_87 asap7sc7p5t 540 24030 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_88 asap7sc7p5t 540 24300 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_89 asap7sc7p5t 540 24570 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_90 asap7sc7p5t 540 24840 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_91 asap7sc7p5t 540 25110 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_92 asap7sc7p5t 540 25380 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_93 asap7sc7p5t 540 25650 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_94 asap7sc7p5t 540 25920 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_95 asap7sc7p5t 540 26190 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_96 asap7sc7p5t 540 26460 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_97 asap7sc7p5t 540 26730 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_98 asap7sc7p5t 540 27000 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_99 asap7sc7p5t 540 27270 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_100 asap7sc7p5t 540 27540 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_101 asap7sc7p5t 540 27810 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_102 asap7sc7p5t 540 28080 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_103 asap7sc7p5t 540 28350 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_104 asap7sc7p5t 540 28620 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_105 asap7sc7p5t 540 28890 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_106 asap7sc7p5t 540 29160 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_107 asap7sc7p5t 540 29430 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_108 asap7sc7p5t 540 29700 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_109 asap7sc7p5t 540 29970 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_110 asap7sc7p5t 540 30240 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_111 asap7sc7p5t 540 30510 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_112 asap7sc7p5t 540 30780 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_113 asap7sc7p5t 540 31050 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_114 asap7sc7p5t 540 31320 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_115 asap7sc7p5t 540 31590 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_116 asap7sc7p5t 540 31860 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_117 asap7sc7p5t 540 32130 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_118 asap7sc7p5t 540 32400 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_119 asap7sc7p5t 540 32670 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_120 asap7sc7p5t 540 32940 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_121 asap7sc7p5t 540 33210 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_122 asap7sc7p5t 540 33480 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_123 asap7sc7p5t 540 33750 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_124 asap7sc7p5t 540 34020 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_125 asap7sc7p5t 540 34290 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_126 asap7sc7p5t 540 34560 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_127 asap7sc7p5t 540 34830 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_128 asap7sc7p5t 540 35100 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_129 asap7sc7p5t 540 35370 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_130 asap7sc7p5t 540 35640 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_131 asap7sc7p5t 540 35910 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_132 asap7sc7p5t 540 36180 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_133 asap7sc7p5t 540 36450 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_134 asap7sc7p5t 540 36720 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_135 asap7sc7p5t 540 36990 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_136 asap7sc7p5t 540 37260 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_137 asap7sc7p5t 540 37530 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_138 asap7sc7p5t 540 37800 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_139 asap7sc7p5t 540 38070 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_140 asap7sc7p5t 540 38340 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_141 asap7sc7p5t 540 38610 FS DO 350 BY 1 STEP 54 0 ;
ROW ROW_142 asap7sc7p5t 540 38880 N DO 350 BY 1 STEP 54 0 ;
ROW ROW_143 asap7sc7p5t 540 39150 FS DO 350 BY 1 STEP 54 0 ;
COMPONENTS 19 ;
    - u_sram fakeregfile_128x64 + FIXED ( 11000 5000 ) FN ;
    - first SDFHx1_ASAP7_75t_L + PLACED ( 1000 540 ) N ;
    - second SDFHx1_ASAP7_75t_L + PLACED ( 1000 1080 ) N ;
    - sync DFFHQNx1_ASAP7_75t_L + PLACED ( 3000 540 ) N ;
    - gate_a NAND2x1_ASAP7_75t_R + PLACED ( 5000 540 ) N ;
    - gate_b INVx1_ASAP7_75t_R + PLACED ( 6000 540 ) N ;
    - spare_g0_tie TIELOx1_ASAP7_75t_R + PLACED ( 1080 5400 ) N ;
    - spare_g0_inv INVx2_ASAP7_75t_R + PLACED ( 1242 5400 ) N ;
    - spare_g0_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 1458 5400 ) N ;
    - spare_g0_nor2 NOR2x1_ASAP7_75t_R + PLACED ( 1782 5400 ) N ;
    - spare_g0_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 2106 5400 ) N ;
    - spare_g0_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 2646 5400 ) N ;
    - spare_g0_buf BUFx2_ASAP7_75t_R + PLACED ( 3186 5400 ) N ;
    - spare_g1_tie TIELOx1_ASAP7_75t_R + PLACED ( 1080 20520 ) N ;
    - spare_g1_inv INVx2_ASAP7_75t_R + PLACED ( 1242 20520 ) N ;
    - spare_g1_nand2 NAND2x1_ASAP7_75t_R + PLACED ( 1458 20520 ) N ;
    - spare_g1_aoi22 AOI22x1_ASAP7_75t_R + PLACED ( 1782 20520 ) N ;
    - spare_g1_oai22 OAI22x1_ASAP7_75t_R + PLACED ( 2322 20520 ) N ;
    - spare_g1_buf BUFx2_ASAP7_75t_R + PLACED ( 12000 10260 ) N ;
END COMPONENTS
PINS 6 ;
    - data_in + NET data_in + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 5000 40000 ) S ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 1000 40000 ) S ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 2000 40000 ) S ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M7 ( -16 0 ) ( 16 400 )
        + PLACED ( 3000 40000 ) S ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 0 ) ( 12 400 )
        + PLACED ( 2500 40000 ) S ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M8 ( -800 -800 ) ( 800 800 )
        + FIXED ( 10000 20000 ) N ;
END PINS
NETS 8 ;
    - clk ( PIN clk ) ( first CLK ) ( second CLK ) ( sync CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( first SE ) ( second SE ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( first SI ) + USE SIGNAL ;
    - first_q ( first QN ) ( second D ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( second QN ) + USE SIGNAL ;
    - data_in ( PIN data_in ) ( first D ) ( sync D ) ( gate_a A ) ( spare_g0_aoi22 B2 ) + USE SIGNAL ;
    - spare_g0_low ( spare_g0_tie L ) ( spare_g0_inv A ) ( spare_g0_nand2 A ) ( spare_g0_nand2 B ) ( spare_g0_nor2 A ) ( spare_g0_nor2 B ) ( spare_g0_aoi22 A1 ) ( spare_g0_aoi22 A2 ) ( spare_g0_aoi22 B1 ) ( spare_g0_oai22 A1 ) ( spare_g0_oai22 A2 ) ( spare_g0_oai22 B1 ) ( spare_g0_oai22 B2 ) ( spare_g0_buf A ) + USE SIGNAL ;
    - spare_g1_low ( spare_g1_tie L ) ( spare_g1_inv A ) ( spare_g1_nand2 A ) ( spare_g1_nand2 B ) ( spare_g1_aoi22 A1 ) ( spare_g1_aoi22 A2 ) ( spare_g1_aoi22 B1 ) ( spare_g1_aoi22 B2 ) ( spare_g1_oai22 A1 ) ( spare_g1_oai22 A2 ) ( spare_g1_oai22 B1 ) ( spare_g1_oai22 B2 ) ( spare_g1_buf A ) + USE SIGNAL ;
END NETS
END DESIGN
