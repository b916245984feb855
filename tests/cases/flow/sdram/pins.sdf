// SDRAM pin delays in the form of nextpnr's SDF, written for tests/flow/test_sdram_pins.py
(DELAYFILE
  (SDFVERSION "3.0")
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT sdram_pins.data_pin\[0\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_0/M (600:650:700) (600:650:700))
        (INTERCONNECT sdram_pins.data_pin\[0\].pad\$IOL/IOLDO sdram_pins.data_pin\[0\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[1\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_1/M (700:750:800) (700:750:800))
        (INTERCONNECT sdram_pins.data_pin\[1\].pad\$IOL/IOLDO sdram_pins.data_pin\[1\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[2\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_2/M (800:850:900) (800:850:900))
        (INTERCONNECT sdram_pins.data_pin\[2\].pad\$IOL/IOLDO sdram_pins.data_pin\[2\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[3\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_3/M (900:950:1000) (900:950:1000))
        (INTERCONNECT sdram_pins.data_pin\[3\].pad\$IOL/IOLDO sdram_pins.data_pin\[3\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[4\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_4/M (1000:1050:1100) (1000:1050:1100))
        (INTERCONNECT sdram_pins.data_pin\[4\].pad\$IOL/IOLDO sdram_pins.data_pin\[4\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[5\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_5/M (1100:1150:1200) (1100:1150:1200))
        (INTERCONNECT sdram_pins.data_pin\[5\].pad\$IOL/IOLDO sdram_pins.data_pin\[5\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[6\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_6/M (1200:1250:1300) (1200:1250:1300))
        (INTERCONNECT sdram_pins.data_pin\[6\].pad\$IOL/IOLDO sdram_pins.data_pin\[6\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[7\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_7/M (1300:1350:1400) (1300:1350:1400))
        (INTERCONNECT sdram_pins.data_pin\[7\].pad\$IOL/IOLDO sdram_pins.data_pin\[7\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[8\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_8/M (1400:1450:1500) (1400:1450:1500))
        (INTERCONNECT sdram_pins.data_pin\[8\].pad\$IOL/IOLDO sdram_pins.data_pin\[8\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[9\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_9/M (1500:1550:1600) (1500:1550:1600))
        (INTERCONNECT sdram_pins.data_pin\[9\].pad\$IOL/IOLDO sdram_pins.data_pin\[9\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[10\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_10/M (1600:1650:1700) (1600:1650:1700))
        (INTERCONNECT sdram_pins.data_pin\[10\].pad\$IOL/IOLDO sdram_pins.data_pin\[10\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[11\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_11/M (1700:1750:1800) (1700:1750:1800))
        (INTERCONNECT sdram_pins.data_pin\[11\].pad\$IOL/IOLDO sdram_pins.data_pin\[11\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[12\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_12/M (1800:1850:1900) (1800:1850:1900))
        (INTERCONNECT sdram_pins.data_pin\[12\].pad\$IOL/IOLDO sdram_pins.data_pin\[12\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[13\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_13/M (1900:1950:2000) (1900:1950:2000))
        (INTERCONNECT sdram_pins.data_pin\[13\].pad\$IOL/IOLDO sdram_pins.data_pin\[13\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[14\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_14/M (2000:2050:2100) (2000:2050:2100))
        (INTERCONNECT sdram_pins.data_pin\[14\].pad\$IOL/IOLDO sdram_pins.data_pin\[14\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_pins.data_pin\[15\].pad/O control.recorder.controller.captured_TRELLIS_FF_Q_15/M (2100:2150:2200) (2100:2150:2200))
        (INTERCONNECT sdram_pins.data_pin\[15\].pad\$IOL/IOLDO sdram_pins.data_pin\[15\].pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT sdram_cke\$tr_io\$IOL/IOLDO sdram_cke\$tr_io/IOLDO (50:60:70) (50:60:70))
      )
    )
  )
)
