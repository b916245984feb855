# Run 031: release 1.4

`make -k -j8 release` in a clean clone of commit `ecc99fc`, release number
1.4, on the 15-core machine beside a CI run, in 43 minutes, exit 0. It
refused no stage: `clean-tree`, place and route on four seeds, the timing and
crossing reports, the SDRAM read capture spread, the picture, the bitstream
with its readback, the suite, the 1,000-event run, coverage, the netlist
smoke run and the Icarus run all passed.

```
usercode: release 1.4, tree digest 0xa945 of HEAD ecc99fca14ac, clean
release: every full-size run passed
```

## What changed

The column feed takes its index only from an entry read on the current
schedule, playback runs without links, a board reset writes the default
calibration table again, the recorder starts after the SDRAM's power-up
sequence, the status lights are blanked in reset, every domain reset that
logic uses asserts on the clock, and the crossing bounds of the `bcr` route
and of the SPI handshake are restored. Run 030 holds the trials and the
reset check on the release 1.3 netlist.

## Timing

```
| seed1 | 0 | 132.94 / 120.00 | 166.83 / 160.00 | 338.64 / 120.02 | 122.32 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 126.37 / 120.00 | 182.92 / 160.00 | 298.86 / 120.02 | 113.43 / 20.00 | checked, 0 violations | meets |
| seed3 | 0 | 130.21 / 120.00 | 160.15 / 160.00 | 331.67 / 120.02 | 115.82 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 130.40 / 120.00 | 182.75 / 160.00 | 370.23 / 120.02 | 111.76 / 20.00 | checked, 0 violations | meets |
| seed1 | clk_capture | gen_link[0].receiver.phase.state_q_TRELLIS_FF_Q_14.Q | gen_link[0].receiver.phase.frame_later_TRELLIS_FF_Q.DI | 5.99 | 28% | 72% | 0.26 |
| seed1 | clk_core | control.spy.memory.0.0.DOB9 | control.registers.access_receiver.answer_TRELLIS_FF_Q_4.DI | 7.52 | 61% | 39% | 0.81 |
| seed3 | clk_capture | gen_link[3].receiver.phase.state_r_TRELLIS_FF_Q_5.Q | gen_link[3].receiver.phase.line_ok_TRELLIS_FF_Q.DI | 6.24 | 24% | 76% | 0.01 |
```

| Clock | Release 1.3 (run 028) | Second trial, `909a17c` (run 030) | Release 1.4 |
|---|---|---|---|
| clk_core | 128.63 to 134.92 MHz | 122.96 to 132.10 MHz | 126.37 to 132.94 MHz |
| clk_capture | 179.82 to 188.68 MHz | 184.95 to 202.80 MHz | 160.15 to 182.92 MHz |

Every clock is met on all four seeds, but `clk_capture` keeps only 0.01 ns
on seed 3 and 0.26 ns on seed 1. The worst paths are in the receivers' phase
loops, whose logic did not change. The second trial differs from this run
only in the release number constant, and its receivers reached 184.95 to
202.80 MHz, so the drop comes from the placement that the static placer
draws, not from a new path. The receivers' out-of-context figures of release
1.2 (233.8 and 244.3 MHz against 213) still hold for their logic.

## Crossings and resets

```
| pin:bcr | clk_core | bounded | 1 | 0.05 | 0.05 | 0 |
| spi_sck | clk_core | bounded | 585 | 0.44 | 3.76 | 0 |
| clk_core | spi_sck | bounded | 271 | 0.56 | 4.92 | 0 |
| clk_read | clk_core | bounded | 32 | 0.30 | 0.52 | 0 |
1822 crossings, 0 failing
reset assertion: 20 asynchronously asserted registers traced, not traced 81 on spi_sck (the clock runs only inside a frame), 0 failing
```

The `bcr` route from the pad cell to the IDDRX1F is 0.05 ns against the
budget's 2.0 ns. Release 1.3 bounded it at 5.3 ns but never traced it.

## SDRAM read capture

```
| seed1 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
| seed2 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
| seed3 | 0.62 to 0.83 | 0.21 | 2.49 | pass |
| seed4 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
sdram_pins: 4 of 4 runs within 2.70 ns
```

## Bitstream

```
pack: USERCODE 0x0104a945 (from the build inputs in git)
pack: wrote build/pnr/mht_top.bit (1446946 bytes)
check_bitstream: 13294 configuration frames (CRC checked), 33280 EBR frames
| USERCODE | 0x0104a945 | 0x0104a945 | ok |
check_bitstream: 0 differences
```

SHA-256 `2fd6ef6268e3aab5bc543d1d1360d0ad73a0276c89c56b807b8279590a9b7be8`.
At 62.0 MHz and one bit per clock the 11,575,568 bits load in 0.187 s.

## Simulation

| Run | Result |
|---|---|
| 21 cases and 18 scenario runs (`make release-sim`) | 39 runs, 0 failures, every record bit for bit and every first bit at its `clk_tx` cycle; `align_change` 372 checks, `restart_core` 248, `restart_relock_80` 204, `restart_relock_320` 196, `restart_power` 206, `playback_silent` 86, `board_reset` 275, `ring_start` 145, `relock` with the LED check 270 |
| 1,000 events at full rate (`make release-long`) | 2,637 checks, 0 failures |
| Line coverage, the suite in Verilator | 97.2% (2,405 of 2,474 lines); `column_feed.sv` and `register_block.sv` 100%, lowest `mht_cordic.sv` 77.6% |
| Netlist smoke test | 171 checks, 0 failures |
| Icarus four-state smoke run | 40 checks, 0 failures |

The seven new scenarios and the LED check of `relock` were run on the RTL of
release 1.3 (`b5de852`) when they were written, and each failed there:

| Run | First distinctive failure on release 1.3 |
|---|---|
| `align_change` | `RUN_STATUS 0x000007fd after ALIGN_DELAY 11: links locked 1111 and zeroed 1111`, and 0 of 9 due records at the new latency |
| `restart_core`, `restart_relock_80`, `restart_relock_320`, `restart_power` | `RUN_STATUS 0x000007fd three events after restart 1`, with records that flag all four links |
| `playback_silent` | `0 records in the 11 events after CONTROL 0x13 with silent links` (`RUN_STATUS` 0x401) |
| `board_reset` | `CALIBRATION entry 17 reads 0x003e8005 and 0x00000001 after the board reset, expected 0x0048c004 and 0x00000fff` |
| `ring_start` | `SDRAM record 0 holds the record sent at 81.831 us ..., expected the one sent at 105.831 us` |
| `relock` | `status_led 110 400 BC into the bunch clock loss, expected running and PLL locked dark` |

## Out of context

`make ooc` was run for the four changed units that have a row, on seeds 1
and 2 against a target a third above their clock:

| Unit | Clock | Target | Seed 1 | Seed 2 |
|---|---|---|---|---|
| column_feed | clk_core | 160 MHz | 182.7 MHz | 176.9 MHz |
| register_block | clk_core | 160 MHz | 194.9 MHz | 195.2 MHz |
| sdram_recorder | clk_core | 160 MHz | 202.1 MHz | 197.7 MHz |
| spi_slave | spi_sck | 27 MHz | 119.6 MHz | 129.2 MHz |

The bunch counter and the reset synchronizer have no row of their own. The
other units did not change and were not run again.

## Not checked

The dirty-tree refusal was not repeated (run 028 shows it). Hold against real
clock skew and the assumed figures of the budgets remain as the README's
known issues give them.

## Rebuild and CI

`make bitstream COMMITTED_SEED=1 SEEDS=1` in a clean clone of `5dadc1c`, the
document commit after the release, whose build inputs equal those of
`ecc99fc`, took 20 minutes and gave the release bitstream byte for byte:

```
pack: USERCODE 0x0104a945 (from the build inputs in git)
pack: wrote build/pnr/mht_top.bit (1446946 bytes)
2fd6ef6268e3aab5bc543d1d1360d0ad73a0276c89c56b807b8279590a9b7be8  build/pnr/mht_top.bit
```

`.ci/run` with an empty HOME passed in a clean clone of `5dadc1c` in 7
minutes beside that rebuild, and in a clean clone of `56ce40c` in 9 minutes
beside the release run. A first CI run at `ecc99fc` was stopped after its
flow tests failed on the USERCODE test, which still expected release number
0x0103; `56ce40c` changed the test, not a build input.

The crossing report's netlist loading was merged into one function after the
run (`4eda890`). Run again on the release placement of seed 1, it gives the
same 1,822 crossings with none failing and the same reset check result.
