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
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO address_held_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO address_held_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO address_held_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO address_held_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO address_held_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO address_held_TRELLIS_FF_Q_5/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO address_held_TRELLIS_FF_Q_6/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO address_held_TRELLIS_FF_Q_7/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO address_held_TRELLIS_FF_Q_8/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO core_reset.stage_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_10/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_11/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_12/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_13/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_14/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_15/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_16/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_17/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_5/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_6/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_7/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_8/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO data_held_TRELLIS_FF_Q_9/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO memory.0.0/CLKA (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO write_held_LUT4_D_C_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO write_held_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT memory.0.0/DOA9 read_data\[9\]\$tr_io/I (2224:2413:2602) (2224:2413:2602))
        (INTERCONNECT memory.0.0/DOA8 read_data\[8\]\$tr_io/I (3147:3396:3645) (3147:3396:3645))
        (INTERCONNECT memory.0.0/DOA7 read_data\[7\]\$tr_io/I (3540:3781:4023) (3540:3781:4023))
        (INTERCONNECT memory.0.0/DOA6 read_data\[6\]\$tr_io/I (3738:3994:4251) (3738:3994:4251))
        (INTERCONNECT memory.0.0/DOA5 read_data\[5\]\$tr_io/I (3712:3944:4177) (3712:3944:4177))
        (INTERCONNECT memory.0.0/DOA4 read_data\[4\]\$tr_io/I (2946:3172:3398) (2946:3172:3398))
        (INTERCONNECT memory.0.0/DOA3 read_data\[3\]\$tr_io/I (3976:4233:4490) (3976:4233:4490))
        (INTERCONNECT memory.0.0/DOA2 read_data\[2\]\$tr_io/I (2946:3170:3395) (2946:3170:3395))
        (INTERCONNECT memory.0.0/DOA17 read_data\[17\]\$tr_io/I (3260:3484:3708) (3260:3484:3708))
        (INTERCONNECT memory.0.0/DOA16 read_data\[16\]\$tr_io/I (2740:2958:3176) (2740:2958:3176))
        (INTERCONNECT memory.0.0/DOA15 read_data\[15\]\$tr_io/I (3358:3597:3836) (3358:3597:3836))
        (INTERCONNECT memory.0.0/DOA14 read_data\[14\]\$tr_io/I (2958:3191:3424) (2958:3191:3424))
        (INTERCONNECT memory.0.0/DOA13 read_data\[13\]\$tr_io/I (3101:3315:3529) (3101:3315:3529))
        (INTERCONNECT memory.0.0/DOA12 read_data\[12\]\$tr_io/I (2704:2912:3121) (2704:2912:3121))
        (INTERCONNECT memory.0.0/DOA11 read_data\[11\]\$tr_io/I (2716:2922:3129) (2716:2922:3129))
        (INTERCONNECT memory.0.0/DOA10 read_data\[10\]\$tr_io/I (3755:3999:4244) (3755:3999:4244))
        (INTERCONNECT memory.0.0/DOA1 read_data\[1\]\$tr_io/I (1993:2165:2338) (1993:2165:2338))
        (INTERCONNECT memory.0.0/DOA0 read_data\[0\]\$tr_io/I (3128:3358:3588) (3128:3358:3588))
        (INTERCONNECT write_held_LUT4_D/F memory.0.0/ADA0 (339:402:465) (339:402:465))
        (INTERCONNECT write_held_LUT4_D/F memory.0.0/ADA1 (384:467:551) (384:467:551))
        (INTERCONNECT write_held_LUT4_D/F memory.0.0/WEA (216:226:237) (216:226:237))
        (INTERCONNECT data_held_TRELLIS_FF_Q_9/Q memory.0.0/DIA9 (591:695:799) (591:695:799))
        (INTERCONNECT data\[9\]\$tr_io/O data_held_TRELLIS_FF_Q_9/M (2924:3137:3351) (2924:3137:3351))
        (INTERCONNECT data_held_TRELLIS_FF_Q_8/Q memory.0.0/DIA8 (510:613:716) (510:613:716))
        (INTERCONNECT data\[8\]\$tr_io/O data_held_TRELLIS_FF_Q_8/M (3741:3966:4192) (3741:3966:4192))
        (INTERCONNECT data_held_TRELLIS_FF_Q_7/Q memory.0.0/DIA7 (514:595:677) (514:595:677))
        (INTERCONNECT data\[7\]\$tr_io/O data_held_TRELLIS_FF_Q_7/M (3347:3580:3813) (3347:3580:3813))
        (INTERCONNECT data_held_TRELLIS_FF_Q_6/Q memory.0.0/DIA6 (533:615:698) (533:615:698))
        (INTERCONNECT data\[6\]\$tr_io/O data_held_TRELLIS_FF_Q_6/M (3254:3456:3659) (3254:3456:3659))
        (INTERCONNECT data_held_TRELLIS_FF_Q_5/Q memory.0.0/DIA5 (537:619:701) (537:619:701))
        (INTERCONNECT data\[5\]\$tr_io/O data_held_TRELLIS_FF_Q_5/M (3808:4013:4218) (3808:4013:4218))
        (INTERCONNECT data_held_TRELLIS_FF_Q_4/Q memory.0.0/DIA4 (583:685:787) (583:685:787))
        (INTERCONNECT data\[4\]\$tr_io/O data_held_TRELLIS_FF_Q_4/M (2652:2862:3072) (2652:2862:3072))
        (INTERCONNECT data_held_TRELLIS_FF_Q_3/Q memory.0.0/DIA3 (508:584:660) (508:584:660))
        (INTERCONNECT data\[3\]\$tr_io/O data_held_TRELLIS_FF_Q_3/M (3787:4003:4219) (3787:4003:4219))
        (INTERCONNECT data_held_TRELLIS_FF_Q_2/Q memory.0.0/DIA2 (571:672:774) (571:672:774))
        (INTERCONNECT data\[2\]\$tr_io/O data_held_TRELLIS_FF_Q_2/M (3935:4174:4413) (3935:4174:4413))
        (INTERCONNECT data_held_TRELLIS_FF_Q_17/Q memory.0.0/DIA17 (535:619:703) (535:619:703))
        (INTERCONNECT data\[17\]\$tr_io/O data_held_TRELLIS_FF_Q_17/M (3594:3812:4031) (3594:3812:4031))
        (INTERCONNECT data_held_TRELLIS_FF_Q_16/Q memory.0.0/DIA16 (743:848:954) (743:848:954))
        (INTERCONNECT data\[16\]\$tr_io/O data_held_TRELLIS_FF_Q_16/M (3400:3607:3815) (3400:3607:3815))
        (INTERCONNECT data_held_TRELLIS_FF_Q_15/Q memory.0.0/DIA15 (585:681:778) (585:681:778))
        (INTERCONNECT data\[15\]\$tr_io/O data_held_TRELLIS_FF_Q_15/M (3986:4208:4430) (3986:4208:4430))
        (INTERCONNECT data_held_TRELLIS_FF_Q_14/Q memory.0.0/DIA14 (687:783:879) (687:783:879))
        (INTERCONNECT data\[14\]\$tr_io/O data_held_TRELLIS_FF_Q_14/M (2718:2917:3116) (2718:2917:3116))
        (INTERCONNECT data_held_TRELLIS_FF_Q_13/Q memory.0.0/DIA13 (680:768:856) (680:768:856))
        (INTERCONNECT data\[13\]\$tr_io/O data_held_TRELLIS_FF_Q_13/M (3377:3582:3787) (3377:3582:3787))
        (INTERCONNECT data_held_TRELLIS_FF_Q_12/Q memory.0.0/DIA12 (522:601:681) (522:601:681))
        (INTERCONNECT data\[12\]\$tr_io/O data_held_TRELLIS_FF_Q_12/M (3782:3994:4207) (3782:3994:4207))
        (INTERCONNECT data_held_TRELLIS_FF_Q_11/Q memory.0.0/DIA11 (578:681:785) (578:681:785))
        (INTERCONNECT data\[11\]\$tr_io/O data_held_TRELLIS_FF_Q_11/M (2950:3154:3359) (2950:3154:3359))
        (INTERCONNECT data_held_TRELLIS_FF_Q_10/Q memory.0.0/DIA10 (520:597:674) (520:597:674))
        (INTERCONNECT data\[10\]\$tr_io/O data_held_TRELLIS_FF_Q_10/M (4330:4588:4847) (4330:4588:4847))
        (INTERCONNECT data_held_TRELLIS_FF_Q_1/Q memory.0.0/DIA1 (374:450:527) (374:450:527))
        (INTERCONNECT data\[1\]\$tr_io/O data_held_TRELLIS_FF_Q_1/M (3522:3777:4032) (3522:3777:4032))
        (INTERCONNECT data_held_TRELLIS_FF_Q/Q memory.0.0/DIA0 (674:757:840) (674:757:840))
        (INTERCONNECT data\[0\]\$tr_io/O data_held_TRELLIS_FF_Q/M (2637:2821:3006) (2637:2821:3006))
        (INTERCONNECT core_reset.stage_TRELLIS_FF_Q/Q write_held_LUT4_D_C_TRELLIS_FF_Q/M (265:290:316) (265:290:316))
        (INTERCONNECT board_rst_n_LUT4_D/F core_reset.stage_TRELLIS_FF_Q/LSR (3186:3372:3558) (3186:3372:3558))
        (INTERCONNECT board_rst_n_LUT4_D/F write_held_LUT4_D_C_TRELLIS_FF_Q/LSR (3186:3372:3558) (3186:3372:3558))
        (INTERCONNECT board_rst_n\$tr_io/O board_rst_n_LUT4_D/D (1065:1149:1233) (1065:1149:1233))
        (INTERCONNECT address_held_TRELLIS_FF_Q_8/Q memory.0.0/ADA12 (637:708:780) (637:708:780))
        (INTERCONNECT address\[8\]\$tr_io/O address_held_TRELLIS_FF_Q_8/M (2248:2415:2583) (2248:2415:2583))
        (INTERCONNECT address_held_TRELLIS_FF_Q_7/Q memory.0.0/ADA11 (560:655:751) (560:655:751))
        (INTERCONNECT address\[7\]\$tr_io/O address_held_TRELLIS_FF_Q_7/M (4321:4577:4833) (4321:4577:4833))
        (INTERCONNECT address_held_TRELLIS_FF_Q_6/Q memory.0.0/ADA10 (698:793:888) (698:793:888))
        (INTERCONNECT address\[6\]\$tr_io/O address_held_TRELLIS_FF_Q_6/M (3566:3781:3996) (3566:3781:3996))
        (INTERCONNECT address_held_TRELLIS_FF_Q_5/Q memory.0.0/ADA9 (667:750:834) (667:750:834))
        (INTERCONNECT address\[5\]\$tr_io/O address_held_TRELLIS_FF_Q_5/M (3036:3222:3408) (3036:3222:3408))
        (INTERCONNECT address_held_TRELLIS_FF_Q_4/Q memory.0.0/ADA8 (509:587:666) (509:587:666))
        (INTERCONNECT address\[4\]\$tr_io/O address_held_TRELLIS_FF_Q_4/M (3650:3873:4097) (3650:3873:4097))
        (INTERCONNECT address_held_TRELLIS_FF_Q_3/Q memory.0.0/ADA7 (528:608:689) (528:608:689))
        (INTERCONNECT write\$tr_io/O write_held_TRELLIS_FF_Q/M (2730:2935:3141) (2730:2935:3141))
        (INTERCONNECT address\[3\]\$tr_io/O address_held_TRELLIS_FF_Q_3/M (2236:2415:2595) (2236:2415:2595))
        (INTERCONNECT address_held_TRELLIS_FF_Q_2/Q memory.0.0/ADA6 (560:655:751) (560:655:751))
        (INTERCONNECT write_held_TRELLIS_FF_Q/Q write_held_LUT4_D/D (336:397:458) (336:397:458))
        (INTERCONNECT address\[2\]\$tr_io/O address_held_TRELLIS_FF_Q_2/M (3299:3540:3782) (3299:3540:3782))
        (INTERCONNECT address_held_TRELLIS_FF_Q_1/Q memory.0.0/ADA4 (563:660:758) (563:660:758))
        (INTERCONNECT write_held_LUT4_D_C_TRELLIS_FF_Q/Q write_held_LUT4_D/C (293:339:385) (293:339:385))
        (INTERCONNECT address\[0\]\$tr_io/O address_held_TRELLIS_FF_Q_1/M (2721:2923:3125) (2721:2923:3125))
        (INTERCONNECT address_held_TRELLIS_FF_Q/Q memory.0.0/ADA5 (534:621:708) (534:621:708))
        (INTERCONNECT \$PACKER_GND/F core_reset.stage_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT address\[1\]\$tr_io/O address_held_TRELLIS_FF_Q/M (2368:2553:2738) (2368:2553:2738))
        (INTERCONNECT clk_core\$tr_io/O \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKI (2048:2107:2167) (2048:2107:2167))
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
    (INSTANCE \$PACKER_VCC)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE address\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE address\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE address\[6\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE address\[7\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE address\[8\]\$tr_io)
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
    (INSTANCE data\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[6\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[7\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[8\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[9\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[10\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[11\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[12\]\$tr_io)
    )
  (CELL
    (CELLTYPE "DP16KD")
    (INSTANCE memory.0.0)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKB DOB9 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB8 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB7 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB6 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB5 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB4 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB3 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB2 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB17 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB16 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB15 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB14 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB13 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB12 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB11 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB10 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB1 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKB DOB0 (4246:4254:4263) (4246:4254:4263))
        (IOPATH CLKA DOA9 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA8 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA7 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA6 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA5 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA4 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA3 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA2 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA17 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA16 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA15 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA14 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA13 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA12 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA11 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA10 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA1 (4074:4086:4099) (4074:4086:4099))
        (IOPATH CLKA DOA0 (4074:4086:4099) (4074:4086:4099))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[13\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_9)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[14\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_8)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[15\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[16\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_6)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data\[17\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_17)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_16)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_15)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[6\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_14)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[7\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_13)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[8\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_12)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[9\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_11)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[10\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_10)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[11\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[12\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE data_held_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[13\]\$tr_io)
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
    (INSTANCE read_data\[14\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[15\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[16\]\$tr_io)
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
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE read_data\[17\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE address_held_TRELLIS_FF_Q_8)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE write\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE address_held_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE address\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE address_held_TRELLIS_FF_Q_6)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE write_held_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE address_held_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE write_held_LUT4_D_C_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE address_held_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE address\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE address_held_TRELLIS_FF_Q_3)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE address\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE address_held_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE write_held_LUT4_D)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE address_held_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE address\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE address_held_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
)
