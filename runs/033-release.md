# Run 033: release 1.5

`make -k -j8 release` in a clean clone of commit `2d9dd68`, release number
1.5, on the 15-core machine, in 47 minutes, exit 0. Every stage passed:
`clean-tree`, place and route on four seeds, the timing and crossing
reports, the SDRAM read capture spread, the picture, the bitstream with its
readback, the suite, the 1,000-event run, coverage, the netlist smoke run and
the Icarus run.

```
usercode: release 1.5, tree digest 0x5e6f of HEAD 2d9dd68634ae, clean
release: every full-size run passed
```

## What changed

After an `ALIGN_DELAY` or `ORBIT_LENGTH` change the column index jumps, and
in release 1.4 each bank engine then stopped the event it was deciding
without a seam and without a close. The jets it had already sent stayed in
the sorter and the sums until the next close, so the next record sent
carried them as its own. An engine now keeps an event open from its first
decision until its column 63 is taken, and a column that does not follow an
open event ends it with a close marked as a drop. At a dropped close the
sorter and the sums empty themselves and keep their outputs (`ea8767a`).

Testing the ends of the write windows found a second fault: the event whose
column 63 was read when the flush of a change arrived was sent with every
link flagged, because the close took `event_whole` at the edge where the
flush cleared it. The close now takes the flush as well (`5b7370a`). The
column feed's event number and summary take their enable from a register of
their own, because in the first trial layout that enable crossed the die and
missed `clk_core` on one seed (run 032).

## Timing

```
| seed1 | 0 | 132.05 / 120.00 | 183.96 / 160.00 | 323.21 / 120.02 | 109.89 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 135.24 / 120.00 | 173.73 / 160.00 | 339.10 / 120.02 | 119.43 / 20.00 | checked, 0 violations | meets |
| seed3 | 0 | 133.46 / 120.00 | 182.18 / 160.00 | 275.71 / 120.02 | 119.63 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 134.57 / 120.00 | 189.47 / 160.00 | 293.51 / 120.02 | 111.94 / 20.00 | checked, 0 violations | meets |
| seed1 | clk_core | sorter.engine_count[0]_TRELLIS_FF_Q_1.Q | sorter.serve_position_TRELLIS_FF_Q_65.DI | 7.57 | 24% | 76% | 0.76 |
| seed2 | clk_capture | gen_link[0].receiver.frame.window[2]_TRELLIS_FF_Q_8.Q | gen_link[0].receiver.frame.column_crc_TRELLIS_FF_Q_2.DI | 5.76 | 29% | 71% | 0.49 |
Release rule: pass
```

| Clock | Release 1.4 (run 031) | Release 1.5 |
|---|---|---|
| clk_core | 126.37 to 132.94 MHz | 132.05 to 135.24 MHz |
| clk_capture | 160.15 to 182.92 MHz | 173.73 to 189.47 MHz |

The netlist is that of the third trial of run 032, and so are the four
placements. The design takes 46,554 TRELLIS_COMB, 53,018 TRELLIS_FF, 130
DP16KD and 81 MULT18X18D on seed 1.

## Crossings and resets

```
| pin:bcr | clk_core | bounded | 1 | 0.05 | 0.05 | 0 |
| spi_sck | clk_core | bounded | 585 | 0.30 | 5.19 | 0 |
| clk_core | spi_sck | bounded | 271 | 0.73 | 5.00 | 0 |
| clk_core | clk_tx | bounded | 27 | 0.31 | 0.83 | 0 |
| clk_read | clk_core | bounded | 32 | 0.30 | 0.52 | 0 |
1822 crossings, 0 failing
reset assertion: 20 asynchronously asserted registers traced, not traced 81 on spi_sck (the clock runs only inside a frame), 0 failing
```

## SDRAM read capture

```
| seed1 | 0.62 to 0.83 | 0.21 | 2.49 | pass |
| seed2 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
| seed3 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
| seed4 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
sdram_pins: 4 of 4 runs within 2.70 ns
floorplan: 64 pad registers fixed beside 16 pads
```

## Bitstream

```
pack: USERCODE 0x01055e6f (from the build inputs in git)
pack: wrote build/pnr/mht_top.bit (1448003 bytes)
check_bitstream: 13294 configuration frames (CRC checked), 33280 EBR frames
| USERCODE | 0x01055e6f | 0x01055e6f | ok |
check_bitstream: 0 differences
```

SHA-256 `a43366d8c1528570736e352987dae4b6563fd9ff2d2ca5f4015463021a9fd64c`.
At 62.0 MHz and one bit per clock the 11,584,024 bits load in 0.187 s.

## Simulation

| Run | Result |
|---|---|
| 21 cases and 20 scenario runs (`make release-sim`) | 41 runs, 0 failures, every record bit for bit and every first bit at its `clk_tx` cycle; `align_live` 242 checks, `align_live_edge` 240, `align_change` 372, `restart_core` 248, `restart_relock_80` 204, `restart_relock_320` 196, `restart_power` 206, `bcr_error` 154 |
| 1,000 events at full rate (`make release-long`) | 2,637 checks, 0 failures |
| Line coverage, the suite in Verilator | 97.2% (2,430 of 2,499 lines); `bank_engine.sv`, `column_feed.sv`, `jet_sorter.sv` and `ht_mht.sv` 100%, lowest `mht_cordic.sv` 77.6% |
| Netlist smoke test | 171 checks, 0 failures |
| Icarus four-state smoke run | 40 checks, 0 failures |

`align_live` writes `ALIGN_DELAY` 10 to 48 with the outputs on while column
44 of an event with jets is read, then 48 to 12 while column 10 is read, and
`align_live_edge` launches the writes in columns 61 and 24. Both were run on
the RTL of release 1.4 (`git archive 2edb36d rtl`, `tb/top/run.sh --dut`)
after the release run:

| Run on release 1.4 | Failures besides `VERSION` 0x00000104 |
|---|---|
| `align_live`, 10 to 48 | `event 5 bunch 404 differs from its record with every link zeroed`: links 1111, HT 180, MHT 170, phi 18, central HT 155, MHT 154, phi 13 and four jets of event 4 (columns 36, 41, 19, 27), where the model gives none |
| `align_live`, 48 to 12 | `event 25 bunch 684 differs from its record with every link zeroed`: HT 151, MHT 151, phi 150 and the jet of event 24 in column 5 (E 375) |
| `align_live_edge`, 10 to 48 | `event 4 (bunch 340) sent a record that must be suppressed`, with links 1111 and its column 63 zeroed |

The forward write of `align_live_edge` passes on release 1.4, because there
the event after the dropped one is not sent and its own close clears the
jets. A probe of the column feed, compiled into a copy of the testbench and
not kept, gave the landing bounds that the live scenarios use: a write lands
2 BC after the BC of its launch, 3 BC when launched 21 ns or more into it,
and the reads of the landing BC and the next are lost.

The unit testbenches of the engine and of the lanes, in CI at `436e24a`, and
the lanes' planted bugs at `09de4f1`:

| Testbench | Verilator | Icarus |
|---|---|---|
| `tb/unit/bank_engine` (33 closes, 7 of them drops) | 1,211 passed, 0 failed | 1,211 passed, 0 failed |
| `tb/unit/lanes` calib_lane | 789 passed | 789 passed |
| `tb/unit/lanes` jet_sorter | 84 passed | 84 passed |
| `tb/unit/lanes` ht_mht | 37,904 passed | 37,904 passed |
| `tb/unit/lanes/mutants.py` | 17 of 17 caught, the sorter's load at a drop and the sums' result for a drop among them | |

When the tests were written they were also run on the RTL of release 1.4.
Its engine gives no drop close (7 closes missing on Verilator, an unknown
`drop` bit on Icarus). Its sorter and sums ignore the new bit, so the sorter
gives a result at the first drop (60 jets in place of the next event's 11)
and the sums a result at each of the seven drops. With the drop closes left
out, as the old engines sent none, the next event takes the lost jets (71
jets in place of 11 in the sorter, HT code 255 in place of 213 in the sums).
The old lane builds its close output field by field and cannot take the new
field.

## Out of context

| Unit | Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|---|
| bank_engine | clk_core | 160 MHz | 184.1 MHz | 176.1 MHz |
| calib_lane | clk_core | 160 MHz | 194.9 MHz | 194.3 MHz |
| jet_sorter | clk_core | 160 MHz | 177.1 MHz | 178.2 MHz |
| ht_mht | clk_core | 160 MHz | 168.5 MHz | 163.7 MHz |
| column_feed | clk_core | 160 MHz | 182.9 MHz | 172.1 MHz |

The first four were timed at `ea8767a` and the column feed at `5b7370a`.

## Not checked here

No top-level run writes `ORBIT_LENGTH` while the core runs, and no run moves
the read point back before column 0 of the event being read. These are in
the known issues. CI with an empty HOME passed at `436e24a` in 7 minutes
beside testbench runs, before the release run.

## Rebuild and CI

`make bitstream COMMITTED_SEED=1 SEEDS=1` in a clean clone of `53f46e3`, the
document commit after the release, whose build inputs equal those of
`2d9dd68`, took 25 minutes beside a CI run and gave the release bitstream
byte for byte:

```
usercode: release 1.5, tree digest 0x5e6f of HEAD 53f46e3b69c1, clean
pack: USERCODE 0x01055e6f (from the build inputs in git)
a43366d8c1528570736e352987dae4b6563fd9ff2d2ca5f4015463021a9fd64c  build/pnr/mht_top.bit
```

`.ci/run` with an empty HOME in a clean clone of `53f46e3` passed every stage
in 8 minutes beside the rebuild.
