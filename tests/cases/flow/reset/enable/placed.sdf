(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr, cut down by tests/cases/flow/make_cases.py")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO frame_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO frame_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO frame_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO frame_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO frame_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO frame_TRELLIS_FF_Q_5/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO frame_TRELLIS_FF_Q_6/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO frame_TRELLIS_FF_Q_7/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO spi_cs_n_TRELLIS_FF_LSR/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO spi_cs_n_TRELLIS_FF_LSR_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO spi_cs_n_TRELLIS_FF_LSR_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO core_reset.stage_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO core_reset.sync_reset_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO count_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO count_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO count_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO count_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO count_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO count_TRELLIS_FF_Q_5/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO count_TRELLIS_FF_Q_6/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO count_TRELLIS_FF_Q_7/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO setting_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO setting_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO setting_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO setting_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO setting_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO setting_TRELLIS_FF_Q_5/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO setting_TRELLIS_FF_Q_6/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO setting_TRELLIS_FF_Q_7/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$nextpnr_CCU2C_1\$CCU2_COMB0/FCO \$nextpnr_CCU2C_1\$CCU2_COMB1/FCI (0:0:0) (0:0:0))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB0/FCO count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB1/FCI (0:0:0) (0:0:0))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB0/FCO count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB1/FCI (0:0:0) (0:0:0))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB0/FCO count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB1/FCI (0:0:0) (0:0:0))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_1\$CCU2_COMB0/FCO count_TRELLIS_FF_Q_DI_CCU2C_S1_1\$CCU2_COMB1/FCI (0:0:0) (0:0:0))
        (INTERCONNECT \$nextpnr_CCU2C_0\$CCU2_COMB0/FCO \$nextpnr_CCU2C_0\$CCU2_COMB1/FCI (0:0:0) (0:0:0))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB1/FCO \$nextpnr_CCU2C_1\$CCU2_COMB0/FCI (0:0:0) (0:0:0))
        (INTERCONNECT \$nextpnr_CCU2C_0\$CCU2_COMB1/FCO count_TRELLIS_FF_Q_DI_CCU2C_S1_1\$CCU2_COMB0/FCI (0:0:0) (0:0:0))
        (INTERCONNECT value\[5\]\$tr_io/O setting_TRELLIS_FF_Q_7/M (3153:3338:3524) (3153:3338:3524))
        (INTERCONNECT setting_TRELLIS_FF_Q_6/Q setting\[4\]\$tr_io/I (3038:3266:3494) (3038:3266:3494))
        (INTERCONNECT value\[4\]\$tr_io/O setting_TRELLIS_FF_Q_6/M (3030:3206:3382) (3030:3206:3382))
        (INTERCONNECT setting_TRELLIS_FF_Q_5/Q setting\[1\]\$tr_io/I (2393:2600:2808) (2393:2600:2808))
        (INTERCONNECT value\[1\]\$tr_io/O setting_TRELLIS_FF_Q_5/M (2400:2558:2716) (2400:2558:2716))
        (INTERCONNECT setting_TRELLIS_FF_Q_4/Q setting\[7\]\$tr_io/I (2187:2386:2586) (2187:2386:2586))
        (INTERCONNECT value\[7\]\$tr_io/O setting_TRELLIS_FF_Q_4/M (2990:3164:3339) (2990:3164:3339))
        (INTERCONNECT setting_TRELLIS_FF_Q_3/Q setting\[0\]\$tr_io/I (2399:2600:2802) (2399:2600:2802))
        (INTERCONNECT value\[0\]\$tr_io/O setting_TRELLIS_FF_Q_3/M (2330:2504:2678) (2330:2504:2678))
        (INTERCONNECT setting_TRELLIS_FF_Q_2/Q setting\[6\]\$tr_io/I (2620:2841:3062) (2620:2841:3062))
        (INTERCONNECT value\[6\]\$tr_io/O setting_TRELLIS_FF_Q_2/M (2266:2460:2654) (2266:2460:2654))
        (INTERCONNECT setting_TRELLIS_FF_Q_1/Q setting\[3\]\$tr_io/I (2212:2415:2618) (2212:2415:2618))
        (INTERCONNECT value\[3\]\$tr_io/O setting_TRELLIS_FF_Q_1/M (2277:2454:2632) (2277:2454:2632))
        (INTERCONNECT setting_TRELLIS_FF_Q/Q setting\[2\]\$tr_io/I (2605:2813:3021) (2605:2813:3021))
        (INTERCONNECT value\[2\]\$tr_io/O setting_TRELLIS_FF_Q/M (2577:2734:2892) (2577:2734:2892))
        (INTERCONNECT spi_mosi\$tr_io/O frame_TRELLIS_FF_Q_7/M (3061:3266:3472) (3061:3266:3472))
        (INTERCONNECT frame_TRELLIS_FF_Q_4/Q frame_TRELLIS_FF_Q_6/M (451:496:542) (451:496:542))
        (INTERCONNECT frame_TRELLIS_FF_Q_4/Q frame\[1\]\$tr_io/I (3341:3575:3809) (3341:3575:3809))
        (INTERCONNECT frame_TRELLIS_FF_Q_7/Q frame_TRELLIS_FF_Q_4/M (304:344:385) (304:344:385))
        (INTERCONNECT frame_TRELLIS_FF_Q_7/Q frame\[0\]\$tr_io/I (2217:2409:2602) (2217:2409:2602))
        (INTERCONNECT frame_TRELLIS_FF_Q_3/Q frame_TRELLIS_FF_Q_5/M (466:515:565) (466:515:565))
        (INTERCONNECT frame_TRELLIS_FF_Q_3/Q frame\[4\]\$tr_io/I (2252:2465:2678) (2252:2465:2678))
        (INTERCONNECT frame_TRELLIS_FF_Q_2/Q frame_TRELLIS_FF_Q_3/M (452:498:544) (452:498:544))
        (INTERCONNECT frame_TRELLIS_FF_Q_2/Q frame\[3\]\$tr_io/I (3477:3714:3952) (3477:3714:3952))
        (INTERCONNECT frame_TRELLIS_FF_Q_6/Q frame_TRELLIS_FF_Q_2/M (436:475:515) (436:475:515))
        (INTERCONNECT frame_TRELLIS_FF_Q_6/Q frame\[2\]\$tr_io/I (3265:3492:3719) (3265:3492:3719))
        (INTERCONNECT frame_TRELLIS_FF_Q_5/Q frame_TRELLIS_FF_Q_1/M (614:675:736) (614:675:736))
        (INTERCONNECT frame_TRELLIS_FF_Q_5/Q frame\[5\]\$tr_io/I (2091:2289:2487) (2091:2289:2487))
        (INTERCONNECT frame_TRELLIS_FF_Q/Q frame\[7\]\$tr_io/I (2917:3145:3373) (2917:3145:3373))
        (INTERCONNECT frame_TRELLIS_FF_Q_1/Q frame_TRELLIS_FF_Q/M (263:288:313) (263:288:313))
        (INTERCONNECT frame_TRELLIS_FF_Q_1/Q frame\[6\]\$tr_io/I (3129:3359:3590) (3129:3359:3590))
        (INTERCONNECT spi_sck\$tr_io/O \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKI (2090:2214:2339) (2090:2214:2339))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_LUT4_D/F frame_TRELLIS_FF_Q/CE (262:282:303) (262:282:303))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_LUT4_D/F frame_TRELLIS_FF_Q_1/CE (262:282:303) (262:282:303))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_LUT4_D/F frame_TRELLIS_FF_Q_2/CE (262:282:303) (262:282:303))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_LUT4_D/F frame_TRELLIS_FF_Q_3/CE (479:534:590) (479:534:590))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_LUT4_D/F frame_TRELLIS_FF_Q_4/CE (262:282:303) (262:282:303))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_LUT4_D/F frame_TRELLIS_FF_Q_5/CE (479:536:594) (479:536:594))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_LUT4_D/F frame_TRELLIS_FF_Q_6/CE (479:536:594) (479:536:594))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_LUT4_D/F frame_TRELLIS_FF_Q_7/CE (262:282:303) (262:282:303))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB1/FCO count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB0/FCI (0:0:0) (0:0:0))
        (INTERCONNECT \$PACKER_GND/F \$nextpnr_CCU2C_0\$CCU2_COMB0/A (511:584:658) (511:584:658))
        (INTERCONNECT \$PACKER_GND/F core_reset.stage_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_DI_LUT4_Z/F spi_cs_n_TRELLIS_FF_LSR_2/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB1/FCO count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB0/FCI (0:0:0) (0:0:0))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_1\$CCU2_COMB1/FCO count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB0/FCI (0:0:0) (0:0:0))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z/F spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_TRELLIS_FF_Q/Q spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z/A (255:289:323) (255:289:323))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_TRELLIS_FF_Q/Q spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_LUT4_D/D (306:419:532) (306:419:532))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2/Q spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B/C (278:321:364) (278:321:364))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2/Q spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z/C (470:541:613) (470:541:613))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2/Q spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_1/C (278:321:364) (278:321:364))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2/Q spi_cs_n_TRELLIS_FF_LSR_2_DI_LUT4_Z/D (121:147:173) (121:147:173))
        (INTERCONNECT count_TRELLIS_FF_Q_7/Q count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB1/B (354:405:457) (354:405:457))
        (INTERCONNECT count_TRELLIS_FF_Q_7/Q count\[7\]\$tr_io/I (1853:2029:2205) (1853:2029:2205))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB1/F count_TRELLIS_FF_Q_7/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q_6/Q count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB0/B (521:595:670) (521:595:670))
        (INTERCONNECT count_TRELLIS_FF_Q_6/Q count\[4\]\$tr_io/I (1886:2061:2237) (1886:2061:2237))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB0/F count_TRELLIS_FF_Q_6/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q_5/Q count_TRELLIS_FF_Q_DI_CCU2C_S1_1\$CCU2_COMB1/B (354:405:457) (354:405:457))
        (INTERCONNECT count_TRELLIS_FF_Q_5/Q count\[1\]\$tr_io/I (2811:3009:3208) (2811:3009:3208))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_1\$CCU2_COMB1/F count_TRELLIS_FF_Q_5/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q_4/Q count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB1/B (336:397:458) (336:397:458))
        (INTERCONNECT count_TRELLIS_FF_Q_4/Q count\[5\]\$tr_io/I (1752:1914:2076) (1752:1914:2076))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB1/F count_TRELLIS_FF_Q_4/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q_3/Q count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB1/B (336:397:458) (336:397:458))
        (INTERCONNECT count_TRELLIS_FF_Q_3/Q count\[3\]\$tr_io/I (2611:2806:3001) (2611:2806:3001))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB1/F count_TRELLIS_FF_Q_3/DI (24:29:34) (24:29:34))
        (INTERCONNECT count_TRELLIS_FF_Q_2/Q count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB0/B (489:551:613) (489:551:613))
        (INTERCONNECT count_TRELLIS_FF_Q_2/Q count\[2\]\$tr_io/I (2013:2204:2396) (2013:2204:2396))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB0/F count_TRELLIS_FF_Q_2/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q_1/Q count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB0/B (487:547:608) (487:547:608))
        (INTERCONNECT count_TRELLIS_FF_Q_1/Q count\[6\]\$tr_io/I (1994:2172:2351) (1994:2172:2351))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB0/F count_TRELLIS_FF_Q_1/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_DI_CCU2C_S1_1\$CCU2_COMB0/B (543:637:731) (543:637:731))
        (INTERCONNECT count_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_DI_LUT4_Z/D (121:147:173) (121:147:173))
        (INTERCONNECT count_TRELLIS_FF_Q/Q count\[0\]\$tr_io/I (2252:2446:2641) (2252:2446:2641))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_LUT4_Z/F count_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT core_reset.stage_TRELLIS_FF_Q/Q core_reset.sync_reset_TRELLIS_FF_Q/M (265:290:316) (265:290:316))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1/Q spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B/B (354:405:457) (354:405:457))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1/Q spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z/B (512:582:652) (512:582:652))
        (INTERCONNECT clk_core\$tr_io/O \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKI (1815:1878:1941) (1815:1878:1941))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q/CE (262:282:303) (262:282:303))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_1/CE (262:282:303) (262:282:303))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_2/CE (262:282:303) (262:282:303))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_3/CE (262:282:303) (262:282:303))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_4/CE (262:282:303) (262:282:303))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_5/CE (262:282:303) (262:282:303))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_6/CE (262:282:303) (262:282:303))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_7/CE (299:332:366) (299:332:366))
        (INTERCONNECT finishing\$tr_io/O commit_LUT4_Z/D (1850:2072:2295) (1850:2072:2295))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q/CE (1912:2065:2219) (1912:2065:2219))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_1/CE (1912:2063:2214) (1912:2063:2214))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_2/CE (1749:1896:2043) (1749:1896:2043))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_3/CE (1749:1896:2043) (1749:1896:2043))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_4/CE (1749:1896:2043) (1749:1896:2043))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_5/CE (1749:1896:2043) (1749:1896:2043))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_6/CE (1749:1896:2043) (1749:1896:2043))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_7/CE (1912:2063:2214) (1912:2063:2214))
        (INTERCONNECT core_reset.sync_reset_TRELLIS_FF_Q/Q commit_LUT4_Z/C (462:519:576) (462:519:576))
        (INTERCONNECT core_reset.sync_reset_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q/LSR (392:432:473) (392:432:473))
        (INTERCONNECT core_reset.sync_reset_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_1/LSR (392:432:472) (392:432:472))
        (INTERCONNECT core_reset.sync_reset_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_2/LSR (445:474:504) (445:474:504))
        (INTERCONNECT core_reset.sync_reset_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_3/LSR (445:474:504) (445:474:504))
        (INTERCONNECT core_reset.sync_reset_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_4/LSR (445:474:504) (445:474:504))
        (INTERCONNECT core_reset.sync_reset_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_5/LSR (445:474:504) (445:474:504))
        (INTERCONNECT core_reset.sync_reset_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_6/LSR (445:474:504) (445:474:504))
        (INTERCONNECT core_reset.sync_reset_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_7/LSR (392:432:472) (392:432:472))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B/F spi_cs_n_TRELLIS_FF_LSR_1/DI (98:108:118) (98:108:118))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR/Q spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B/D (292:395:498) (292:395:498))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR/Q spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z/D (306:419:532) (306:419:532))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR/Q spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_1/D (292:395:498) (292:395:498))
        (INTERCONNECT board_rst_n_LUT4_D/F core_reset.stage_TRELLIS_FF_Q/LSR (1977:2112:2248) (1977:2112:2248))
        (INTERCONNECT board_rst_n_LUT4_D/F core_reset.sync_reset_TRELLIS_FF_Q/LSR (1977:2112:2248) (1977:2112:2248))
        (INTERCONNECT board_rst_n\$tr_io/O board_rst_n_LUT4_D/D (1058:1138:1219) (1058:1138:1219))
        (INTERCONNECT spi_cs_n\$tr_io/O spi_cs_n_TRELLIS_FF_LSR/LSR (2714:2890:3066) (2714:2890:3066))
        (INTERCONNECT spi_cs_n\$tr_io/O spi_cs_n_TRELLIS_FF_LSR_1/LSR (2714:2890:3066) (2714:2890:3066))
        (INTERCONNECT spi_cs_n\$tr_io/O spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_TRELLIS_FF_Q/LSR (2719:2903:3088) (2719:2903:3088))
        (INTERCONNECT spi_cs_n\$tr_io/O spi_cs_n_TRELLIS_FF_LSR_2/LSR (2719:2903:3088) (2719:2903:3088))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_1/F spi_cs_n_TRELLIS_FF_LSR/DI (98:108:118) (98:108:118))
        (INTERCONNECT setting_TRELLIS_FF_Q_7/Q setting\[5\]\$tr_io/I (2193:2389:2586) (2193:2389:2586))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$spi_sck\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$clk_core\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$nextpnr_CCU2C_1\$CCU2_COMB1)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$nextpnr_CCU2C_1\$CCU2_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (50:53:56) (50:53:56))
        (IOPATH FCI F (179:253:328) (179:253:328))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (0:0:0) (0:0:0))
        (IOPATH B FCO (144:249:355) (144:249:355))
        (IOPATH FCI F (207:250:293) (207:250:293))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (50:53:56) (50:53:56))
        (IOPATH B FCO (144:249:355) (144:249:355))
        (IOPATH FCI F (179:253:328) (179:253:328))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (0:0:0) (0:0:0))
        (IOPATH B FCO (144:249:355) (144:249:355))
        (IOPATH FCI F (207:250:293) (207:250:293))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (50:53:56) (50:53:56))
        (IOPATH B FCO (144:249:355) (144:249:355))
        (IOPATH FCI F (179:253:328) (179:253:328))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (0:0:0) (0:0:0))
        (IOPATH B FCO (144:249:355) (144:249:355))
        (IOPATH FCI F (207:250:293) (207:250:293))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (50:53:56) (50:53:56))
        (IOPATH B FCO (144:249:355) (144:249:355))
        (IOPATH FCI F (179:253:328) (179:253:328))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE count_TRELLIS_FF_Q_DI_CCU2C_S1_1\$CCU2_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (0:0:0) (0:0:0))
        (IOPATH B FCO (144:249:355) (144:249:355))
        (IOPATH FCI F (207:250:293) (207:250:293))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE count_TRELLIS_FF_Q_DI_CCU2C_S1_1\$CCU2_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (50:53:56) (50:53:56))
        (IOPATH B FCO (144:249:355) (144:249:355))
        (IOPATH FCI F (179:253:328) (179:253:328))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$nextpnr_CCU2C_0\$CCU2_COMB1)
    (DELAY
      (ABSOLUTE
        (IOPATH FCI FCO (0:0:0) (0:0:0))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$nextpnr_CCU2C_0\$CCU2_COMB0)
    (DELAY
      (ABSOLUTE
        (IOPATH A FCO (144:249:355) (144:249:355))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE setting_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE frame\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE setting_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE frame\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE setting_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE frame\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE setting_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE frame\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE setting_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE frame\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE setting_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE frame\[6\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE frame_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE frame\[7\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE frame_TRELLIS_FF_Q_6)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE setting\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE frame_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE setting\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE frame_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE setting\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE frame_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE setting\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE frame_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE setting\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE frame_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE setting\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE frame_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE setting\[6\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE setting\[7\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE spi_cs_n\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE count_TRELLIS_FF_Q_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE spi_mosi\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE spi_sck\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE value\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE value\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE value\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE value\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_VCC)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE value\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE value\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE value\[6\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE value\[7\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE board_rst_n\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE clk_core\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE frame\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE count\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_2_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE count\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE count\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE count\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE setting_TRELLIS_FF_Q_6)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_A_LUT4_D)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE count\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE count\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z_1)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B_Z_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
        (IOPATH A F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE count\[6\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count_TRELLIS_FF_Q_6)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE count_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core_reset.sync_reset_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_1_Q_LUT4_B)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
        (IOPATH B F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core_reset.stage_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE commit_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE count\[7\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE setting_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE finishing\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE board_rst_n_LUT4_D)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
)
