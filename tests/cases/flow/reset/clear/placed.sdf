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
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO core_reset.stage_TRELLIS_FF_DI/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO core_reset.stage_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO shift_TRELLIS_FF_Q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO shift_TRELLIS_FF_Q_1/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO shift_TRELLIS_FF_Q_2/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO shift_TRELLIS_FF_Q_3/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO shift_TRELLIS_FF_Q_4/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO shift_TRELLIS_FF_Q_5/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO shift_TRELLIS_FF_Q_6/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKO shift_TRELLIS_FF_Q_7/CLK (0:0:0) (0:0:0))
        (INTERCONNECT shift_TRELLIS_FF_Q/Q data_in_LUT4_D_Z_LUT4_Z_5/C (255:289:323) (255:289:323))
        (INTERCONNECT shift_TRELLIS_FF_Q/Q shift\[1\]\$tr_io/I (2874:3114:3354) (2874:3114:3354))
        (INTERCONNECT data_in_LUT4_D_Z_LUT4_Z_4/F shift_TRELLIS_FF_Q_7/DI (98:108:118) (98:108:118))
        (INTERCONNECT shift_TRELLIS_FF_Q_1/Q data_in_LUT4_D_Z_LUT4_Z_4/C (459:517:576) (459:517:576))
        (INTERCONNECT shift_TRELLIS_FF_Q_1/Q shift\[2\]\$tr_io/I (2432:2652:2872) (2432:2652:2872))
        (INTERCONNECT data_in_LUT4_D_Z_LUT4_Z_3/F shift_TRELLIS_FF_Q_2/DI (98:108:118) (98:108:118))
        (INTERCONNECT shift_TRELLIS_FF_Q_7/Q data_in_LUT4_D_Z_LUT4_Z_3/C (283:329:375) (283:329:375))
        (INTERCONNECT shift_TRELLIS_FF_Q_7/Q shift\[3\]\$tr_io/I (2465:2669:2874) (2465:2669:2874))
        (INTERCONNECT data_in_LUT4_D_Z_LUT4_Z_2/F shift_TRELLIS_FF_Q_3/DI (98:108:118) (98:108:118))
        (INTERCONNECT shift_TRELLIS_FF_Q_2/Q data_in_LUT4_D_Z_LUT4_Z_2/C (506:633:760) (506:633:760))
        (INTERCONNECT shift_TRELLIS_FF_Q_2/Q shift\[4\]\$tr_io/I (2814:3031:3248) (2814:3031:3248))
        (INTERCONNECT data_in_LUT4_D_Z_LUT4_Z_1/F shift_TRELLIS_FF_Q_4/DI (98:108:118) (98:108:118))
        (INTERCONNECT shift_TRELLIS_FF_Q_3/Q data_in_LUT4_D_Z_LUT4_Z_1/C (288:334:381) (288:334:381))
        (INTERCONNECT shift_TRELLIS_FF_Q_3/Q shift\[5\]\$tr_io/I (2593:2805:3018) (2593:2805:3018))
        (INTERCONNECT data_in_LUT4_D_Z_LUT4_Z/F shift_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT shift_TRELLIS_FF_Q_6/Q data_in_LUT4_D_Z_LUT4_Z/C (255:289:323) (255:289:323))
        (INTERCONNECT shift_TRELLIS_FF_Q_6/Q shift\[0\]\$tr_io/I (2453:2680:2907) (2453:2680:2907))
        (INTERCONNECT shift_TRELLIS_FF_Q_5/Q shift\[7\]\$tr_io/I (2418:2627:2837) (2418:2627:2837))
        (INTERCONNECT data_in_LUT4_D/F shift_TRELLIS_FF_Q_6/DI (24:29:34) (24:29:34))
        (INTERCONNECT data_in\$tr_io/O data_in_LUT4_D/D (2604:2799:2994) (2604:2799:2994))
        (INTERCONNECT frame_clear\$tr_io/O shift_TRELLIS_FF_Q/LSR (2601:2779:2957) (2601:2779:2957))
        (INTERCONNECT frame_clear\$tr_io/O shift_TRELLIS_FF_Q_1/LSR (2601:2779:2957) (2601:2779:2957))
        (INTERCONNECT frame_clear\$tr_io/O shift_TRELLIS_FF_Q_2/LSR (2553:2717:2882) (2553:2717:2882))
        (INTERCONNECT frame_clear\$tr_io/O shift_TRELLIS_FF_Q_3/LSR (2536:2707:2878) (2536:2707:2878))
        (INTERCONNECT frame_clear\$tr_io/O shift_TRELLIS_FF_Q_4/LSR (2536:2707:2878) (2536:2707:2878))
        (INTERCONNECT frame_clear\$tr_io/O shift_TRELLIS_FF_Q_5/LSR (2536:2707:2878) (2536:2707:2878))
        (INTERCONNECT frame_clear\$tr_io/O shift_TRELLIS_FF_Q_6/LSR (2601:2779:2957) (2601:2779:2957))
        (INTERCONNECT frame_clear\$tr_io/O shift_TRELLIS_FF_Q_7/LSR (2697:2879:3061) (2697:2879:3061))
        (INTERCONNECT data_in_LUT4_D_Z_LUT4_Z_6/F shift_TRELLIS_FF_Q_5/DI (98:108:118) (98:108:118))
        (INTERCONNECT shift_TRELLIS_FF_Q_4/Q data_in_LUT4_D_Z_LUT4_Z_6/C (255:289:323) (255:289:323))
        (INTERCONNECT shift_TRELLIS_FF_Q_4/Q shift\[6\]\$tr_io/I (2268:2479:2690) (2268:2479:2690))
        (INTERCONNECT core_reset.stage_TRELLIS_FF_DI/Q data_in_LUT4_D/C (317:430:544) (317:430:544))
        (INTERCONNECT core_reset.stage_TRELLIS_FF_DI/Q data_in_LUT4_D_Z_LUT4_Z/D (317:430:544) (317:430:544))
        (INTERCONNECT core_reset.stage_TRELLIS_FF_DI/Q data_in_LUT4_D_Z_LUT4_Z_1/D (335:454:574) (335:454:574))
        (INTERCONNECT core_reset.stage_TRELLIS_FF_DI/Q data_in_LUT4_D_Z_LUT4_Z_2/D (459:518:578) (459:518:578))
        (INTERCONNECT core_reset.stage_TRELLIS_FF_DI/Q data_in_LUT4_D_Z_LUT4_Z_3/D (317:427:538) (317:427:538))
        (INTERCONNECT core_reset.stage_TRELLIS_FF_DI/Q data_in_LUT4_D_Z_LUT4_Z_4/D (312:423:534) (312:423:534))
        (INTERCONNECT core_reset.stage_TRELLIS_FF_DI/Q data_in_LUT4_D_Z_LUT4_Z_5/D (308:415:523) (308:415:523))
        (INTERCONNECT core_reset.stage_TRELLIS_FF_DI/Q data_in_LUT4_D_Z_LUT4_Z_6/D (335:454:574) (335:454:574))
        (INTERCONNECT core_reset.stage_TRELLIS_FF_Q/Q core_reset.stage_TRELLIS_FF_DI/M (265:290:316) (265:290:316))
        (INTERCONNECT clk_core\$tr_io/O \$gbuf\$clk_core\$TRELLIS_IO_IN/CLKI (1319:1370:1421) (1319:1370:1421))
        (INTERCONNECT board_rst_n_LUT4_D/F core_reset.stage_TRELLIS_FF_DI/LSR (2025:2179:2333) (2025:2179:2333))
        (INTERCONNECT board_rst_n_LUT4_D/F core_reset.stage_TRELLIS_FF_Q/LSR (2025:2179:2333) (2025:2179:2333))
        (INTERCONNECT board_rst_n\$tr_io/O board_rst_n_LUT4_D/D (818:898:979) (818:898:979))
        (INTERCONNECT \$PACKER_GND/F core_reset.stage_TRELLIS_FF_Q/DI (98:108:118) (98:108:118))
        (INTERCONNECT data_in_LUT4_D_Z_LUT4_Z_5/F shift_TRELLIS_FF_Q_1/DI (98:108:118) (98:108:118))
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
    (INSTANCE \$PACKER_GND)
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
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE data_in_LUT4_D_Z_LUT4_Z_6)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE data_in\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE frame_clear\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE data_in_LUT4_D_Z_LUT4_Z_5)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE shift\[0\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE shift\[1\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE data_in_LUT4_D_Z_LUT4_Z_4)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE shift\[2\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE shift\[3\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE data_in_LUT4_D_Z_LUT4_Z_3)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE shift\[4\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE shift\[5\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE data_in_LUT4_D_Z_LUT4_Z_2)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE shift\[6\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE shift\[7\]\$tr_io)
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE data_in_LUT4_D_Z_LUT4_Z_1)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shift_TRELLIS_FF_Q_7)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shift_TRELLIS_FF_Q_6)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE data_in_LUT4_D_Z_LUT4_Z)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shift_TRELLIS_FF_Q_5)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shift_TRELLIS_FF_Q_4)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE data_in_LUT4_D)
    (DELAY
      (ABSOLUTE
        (IOPATH D F (153:166:180) (153:166:180))
        (IOPATH C F (153:166:180) (153:166:180))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shift_TRELLIS_FF_Q_3)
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
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE core_reset.stage_TRELLIS_FF_DI)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shift_TRELLIS_FF_Q_2)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shift_TRELLIS_FF_Q_1)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
    )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE shift_TRELLIS_FF_Q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (329:362:395) (329:362:395))
      )
    )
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
