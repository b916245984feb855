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
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO spi_cs_n_TRELLIS_FF_LSR_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKO spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_B_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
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
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO gen_clocked.settle_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO rst_core_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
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
        (INTERCONNECT setting_TRELLIS_FF_Q_6/Q setting\[6\]\$tr_io/I (2447:2652:2857) (2447:2652:2857))
        (INTERCONNECT value\[6\]\$tr_io/O setting_TRELLIS_FF_Q_6/M (3243:3439:3636) (3243:3439:3636))
        (INTERCONNECT setting_TRELLIS_FF_Q_5/Q setting\[2\]\$tr_io/I (3477:3713:3949) (3477:3713:3949))
        (INTERCONNECT value\[2\]\$tr_io/O setting_TRELLIS_FF_Q_5/M (3031:3253:3476) (3031:3253:3476))
        (INTERCONNECT setting_TRELLIS_FF_Q_4/Q setting\[0\]\$tr_io/I (2653:2864:3076) (2653:2864:3076))
        (INTERCONNECT value\[0\]\$tr_io/O setting_TRELLIS_FF_Q_4/M (3207:3402:3598) (3207:3402:3598))
        (INTERCONNECT setting_TRELLIS_FF_Q_3/Q setting\[7\]\$tr_io/I (2232:2430:2629) (2232:2430:2629))
        (INTERCONNECT value\[7\]\$tr_io/O setting_TRELLIS_FF_Q_3/M (3405:3600:3796) (3405:3600:3796))
        (INTERCONNECT setting_TRELLIS_FF_Q_2/Q setting\[5\]\$tr_io/I (2096:2291:2486) (2096:2291:2486))
        (INTERCONNECT value\[5\]\$tr_io/O setting_TRELLIS_FF_Q_2/M (3038:3228:3419) (3038:3228:3419))
        (INTERCONNECT setting_TRELLIS_FF_Q_1/Q setting\[4\]\$tr_io/I (2923:3148:3374) (2923:3148:3374))
        (INTERCONNECT value\[4\]\$tr_io/O setting_TRELLIS_FF_Q_1/M (3371:3576:3782) (3371:3576:3782))
        (INTERCONNECT setting_TRELLIS_FF_Q/Q setting\[3\]\$tr_io/I (2859:3075:3292) (2859:3075:3292))
        (INTERCONNECT value\[3\]\$tr_io/O setting_TRELLIS_FF_Q/M (3751:3985:4219) (3751:3985:4219))
        (INTERCONNECT gen_clocked.settle_TRELLIS_FF_Q/Q rst_core_TRELLIS_FF_Q/M (458:503:548) (458:503:548))
        (INTERCONNECT spi_mosi\$tr_io/O frame_TRELLIS_FF_Q_7/M (2705:2904:3103) (2705:2904:3103))
        (INTERCONNECT frame_TRELLIS_FF_Q_7/Q frame_TRELLIS_FF_Q_6/M (265:290:316) (265:290:316))
        (INTERCONNECT frame_TRELLIS_FF_Q_7/Q frame\[0\]\$tr_io/I (2883:3102:3321) (2883:3102:3321))
        (INTERCONNECT frame_TRELLIS_FF_Q_4/Q frame_TRELLIS_FF_Q_5/M (304:344:385) (304:344:385))
        (INTERCONNECT frame_TRELLIS_FF_Q_4/Q frame\[2\]\$tr_io/I (2832:3076:3321) (2832:3076:3321))
        (INTERCONNECT frame_TRELLIS_FF_Q_6/Q frame_TRELLIS_FF_Q_4/M (305:344:384) (305:344:384))
        (INTERCONNECT frame_TRELLIS_FF_Q_6/Q frame\[1\]\$tr_io/I (3018:3241:3465) (3018:3241:3465))
        (INTERCONNECT frame_TRELLIS_FF_Q_2/Q frame_TRELLIS_FF_Q_3/M (263:287:311) (263:287:311))
        (INTERCONNECT frame_TRELLIS_FF_Q_2/Q frame\[4\]\$tr_io/I (2471:2677:2883) (2471:2677:2883))
        (INTERCONNECT frame_TRELLIS_FF_Q_5/Q frame_TRELLIS_FF_Q_2/M (261:285:310) (261:285:310))
        (INTERCONNECT frame_TRELLIS_FF_Q_5/Q frame\[3\]\$tr_io/I (2792:3006:3221) (2792:3006:3221))
        (INTERCONNECT frame_TRELLIS_FF_Q_3/Q frame_TRELLIS_FF_Q_1/M (263:287:311) (263:287:311))
        (INTERCONNECT frame_TRELLIS_FF_Q_3/Q frame\[5\]\$tr_io/I (2400:2605:2811) (2400:2605:2811))
        (INTERCONNECT frame_TRELLIS_FF_Q/Q frame\[7\]\$tr_io/I (2731:2945:3159) (2731:2945:3159))
        (INTERCONNECT frame_TRELLIS_FF_Q_1/Q frame_TRELLIS_FF_Q/M (304:344:385) (304:344:385))
        (INTERCONNECT frame_TRELLIS_FF_Q_1/Q frame\[6\]\$tr_io/I (2256:2457:2658) (2256:2457:2658))
        (INTERCONNECT spi_sck\$tr_io/O \$gbuf\$spi_sck\$TRELLIS_IO_IN/CLKI (776:851:927) (776:851:927))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_D/F frame_TRELLIS_FF_Q/CE (257:273:290) (257:273:290))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_D/F frame_TRELLIS_FF_Q_1/CE (257:273:290) (257:273:290))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_D/F frame_TRELLIS_FF_Q_2/CE (257:273:290) (257:273:290))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_D/F frame_TRELLIS_FF_Q_3/CE (257:273:290) (257:273:290))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_D/F frame_TRELLIS_FF_Q_4/CE (257:273:290) (257:273:290))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_D/F frame_TRELLIS_FF_Q_5/CE (257:273:290) (257:273:290))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_D/F frame_TRELLIS_FF_Q_6/CE (257:273:290) (257:273:290))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_D/F frame_TRELLIS_FF_Q_7/CE (257:273:290) (257:273:290))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB1/FCO count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB0/FCI (0:0:0) (0:0:0))
        (INTERCONNECT \$PACKER_GND/F \$nextpnr_CCU2C_0\$CCU2_COMB0/A (717:808:899) (717:808:899))
        (INTERCONNECT \$PACKER_GND/F core_reset.stage_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_Z_LUT4_Z/F spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_B_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_B_TRELLIS_FF_Q/Q spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A/B (298:344:391) (298:344:391))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_B_TRELLIS_FF_Q/Q spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_Z_LUT4_Z/B (487:547:608) (487:547:608))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2/Q spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A/A (470:541:613) (470:541:613))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2/Q spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_D/D (273:319:365) (273:319:365))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A/F spi_cs_n_TRELLIS_FF_LSR_2/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB1/FCO count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB0/FCI (0:0:0) (0:0:0))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_1\$CCU2_COMB1/FCO count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB0/FCI (0:0:0) (0:0:0))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1/Q spi_cs_n_TRELLIS_FF_LSR_1_DI_LUT4_Z/D (121:147:173) (121:147:173))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1/Q spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A/C (415:541:667) (415:541:667))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1/Q spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_Z_LUT4_Z/C (476:598:720) (476:598:720))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1/Q spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_Z_LUT4_Z_1/C (278:321:364) (278:321:364))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_1_DI_LUT4_Z/F spi_cs_n_TRELLIS_FF_LSR_1/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q_7/Q count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB1/B (336:397:458) (336:397:458))
        (INTERCONNECT count_TRELLIS_FF_Q_7/Q count\[5\]\$tr_io/I (2718:2934:3150) (2718:2934:3150))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB1/F count_TRELLIS_FF_Q_7/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q_6/Q count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB0/B (489:551:613) (489:551:613))
        (INTERCONNECT count_TRELLIS_FF_Q_6/Q count\[2\]\$tr_io/I (2593:2792:2992) (2593:2792:2992))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB0/F count_TRELLIS_FF_Q_6/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q_5/Q count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB0/B (487:547:608) (487:547:608))
        (INTERCONNECT count_TRELLIS_FF_Q_5/Q count\[6\]\$tr_io/I (2232:2432:2633) (2232:2432:2633))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB0/F count_TRELLIS_FF_Q_5/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q_4/Q count_TRELLIS_FF_Q_DI_CCU2C_S1_1\$CCU2_COMB1/B (354:405:457) (354:405:457))
        (INTERCONNECT count_TRELLIS_FF_Q_4/Q count\[1\]\$tr_io/I (2285:2498:2711) (2285:2498:2711))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_1\$CCU2_COMB1/F count_TRELLIS_FF_Q_4/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q_3/Q count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB0/B (521:595:670) (521:595:670))
        (INTERCONNECT count_TRELLIS_FF_Q_3/Q count\[4\]\$tr_io/I (2178:2360:2542) (2178:2360:2542))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_3\$CCU2_COMB0/F count_TRELLIS_FF_Q_3/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q_2/Q count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB1/B (336:397:458) (336:397:458))
        (INTERCONNECT count_TRELLIS_FF_Q_2/Q count\[3\]\$tr_io/I (2647:2856:3065) (2647:2856:3065))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1\$CCU2_COMB1/F count_TRELLIS_FF_Q_2/DI (24:29:34) (24:29:34))
        (INTERCONNECT count_TRELLIS_FF_Q_1/Q count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB1/B (354:405:457) (354:405:457))
        (INTERCONNECT count_TRELLIS_FF_Q_1/Q count\[7\]\$tr_io/I (2441:2642:2843) (2441:2642:2843))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_CCU2C_S1_2\$CCU2_COMB1/F count_TRELLIS_FF_Q_1/DI (98:108:118) (98:108:118))
        (INTERCONNECT count_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_DI_CCU2C_S1_1\$CCU2_COMB0/B (543:637:731) (543:637:731))
        (INTERCONNECT count_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_DI_LUT4_Z/D (121:147:173) (121:147:173))
        (INTERCONNECT count_TRELLIS_FF_Q/Q count\[0\]\$tr_io/I (3118:3355:3593) (3118:3355:3593))
        (INTERCONNECT count_TRELLIS_FF_Q_DI_LUT4_Z/F count_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT core_reset.sync_reset_TRELLIS_FF_Q/Q gen_clocked.settle_TRELLIS_FF_Q/M (435:477:520) (435:477:520))
        (INTERCONNECT core_reset.stage_TRELLIS_FF_Q/Q core_reset.sync_reset_TRELLIS_FF_Q/M (451:496:542) (451:496:542))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR/Q spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A/D (514:588:662) (514:588:662))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR/Q spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_Z_LUT4_Z/D (283:329:375) (283:329:375))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR/Q spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_Z_LUT4_Z_1/D (284:382:481) (284:382:481))
        (INTERCONNECT clk_core\$tr_io/O \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKI (1024:1123:1223) (1024:1123:1223))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q/CE (262:282:303) (262:282:303))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_1/CE (262:282:303) (262:282:303))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_2/CE (262:282:303) (262:282:303))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_3/CE (262:282:303) (262:282:303))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_4/CE (299:332:366) (299:332:366))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_5/CE (262:282:303) (262:282:303))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_6/CE (262:282:303) (262:282:303))
        (INTERCONNECT commit_LUT4_Z/F setting_TRELLIS_FF_Q_7/CE (262:282:303) (262:282:303))
        (INTERCONNECT rst_core_TRELLIS_FF_Q/Q commit_LUT4_Z/D (306:419:532) (306:419:532))
        (INTERCONNECT rst_core_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q/LSR (392:432:473) (392:432:473))
        (INTERCONNECT rst_core_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_1/LSR (392:432:472) (392:432:472))
        (INTERCONNECT rst_core_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_2/LSR (445:474:504) (445:474:504))
        (INTERCONNECT rst_core_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_3/LSR (445:474:504) (445:474:504))
        (INTERCONNECT rst_core_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_4/LSR (445:474:504) (445:474:504))
        (INTERCONNECT rst_core_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_5/LSR (392:432:472) (392:432:472))
        (INTERCONNECT rst_core_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_6/LSR (445:474:504) (445:474:504))
        (INTERCONNECT rst_core_TRELLIS_FF_Q/Q count_TRELLIS_FF_Q_7/LSR (445:474:504) (445:474:504))
        (INTERCONNECT finishing\$tr_io/O commit_LUT4_Z/C (2790:2982:3174) (2790:2982:3174))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q/CE (2789:2965:3141) (2789:2965:3141))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_1/CE (2827:3014:3202) (2827:3014:3202))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_2/CE (2828:3015:3203) (2828:3015:3203))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_3/CE (2828:3015:3203) (2828:3015:3203))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_4/CE (2828:3015:3203) (2828:3015:3203))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_5/CE (2827:3014:3202) (2827:3014:3202))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_6/CE (2828:3015:3203) (2828:3015:3203))
        (INTERCONNECT finishing\$tr_io/O count_TRELLIS_FF_Q_7/CE (2828:3015:3203) (2828:3015:3203))
        (INTERCONNECT spi_cs_n\$tr_io/O spi_cs_n_TRELLIS_FF_LSR/LSR (3431:3628:3825) (3431:3628:3825))
        (INTERCONNECT spi_cs_n\$tr_io/O spi_cs_n_TRELLIS_FF_LSR_1/LSR (3438:3632:3827) (3438:3632:3827))
        (INTERCONNECT spi_cs_n\$tr_io/O spi_cs_n_TRELLIS_FF_LSR_2/LSR (3267:3450:3633) (3267:3450:3633))
        (INTERCONNECT spi_cs_n\$tr_io/O spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_B_TRELLIS_FF_Q/LSR (3430:3626:3823) (3430:3626:3823))
        (INTERCONNECT spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_Z_LUT4_Z_1/F spi_cs_n_TRELLIS_FF_LSR/DI (98:108:118) (98:108:118))
        (INTERCONNECT board_rst_n_LUT4_D/F core_reset.stage_TRELLIS_FF_Q/LSR (1015:1067:1119) (1015:1067:1119))
        (INTERCONNECT board_rst_n_LUT4_D/F core_reset.sync_reset_TRELLIS_FF_Q/LSR (1196:1260:1325) (1196:1260:1325))
        (INTERCONNECT board_rst_n\$tr_io/O board_rst_n_LUT4_D/D (2387:2571:2755) (2387:2571:2755))
        (INTERCONNECT setting_TRELLIS_FF_Q_7/Q setting\[1\]\$tr_io/I (3485:3720:3956) (3485:3720:3956))
        (INTERCONNECT value\[1\]\$tr_io/O setting_TRELLIS_FF_Q_7/M (3178:3381:3585) (3178:3381:3585))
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
    (INSTANCE rst_core_TRELLIS_FF_Q)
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
    (INSTANCE gen_clocked.settle_TRELLIS_FF_Q)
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
    (INSTANCE frame_TRELLIS_FF_Q_7)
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
    (INSTANCE frame_TRELLIS_FF_Q_6)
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
    (INSTANCE frame_TRELLIS_FF_Q_5)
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
    (INSTANCE frame_TRELLIS_FF_Q_4)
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
    (INSTANCE frame_TRELLIS_FF_Q_3)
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
    (INSTANCE frame_TRELLIS_FF_Q_2)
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
    (INSTANCE setting\[7\]\$tr_io)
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
    (INSTANCE spi_cs_n\$tr_io)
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
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE value\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE value\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_VCC)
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
    (INSTANCE count\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_D)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE frame\[1\]\$tr_io)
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_Z_LUT4_Z_1)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE count\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_Z_LUT4_Z)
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
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A_B_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_2_Q_LUT4_A)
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
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE setting_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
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
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE count\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE count\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE count\[6\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR_1_DI_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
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
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE spi_cs_n_TRELLIS_FF_LSR)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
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
    (INSTANCE finishing\$tr_io)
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
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE frame\[0\]\$tr_io)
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
