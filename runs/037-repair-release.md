# Run 037: release run of the record repair, `19003db`

`make -k -j8 release` in a clean clone of commit `19003db` on the 15-core
machine, in 47 minutes beside testbench runs, exit 0. Every stage passed. It
served as the trial layout of the repair. It is not the release, because the
two scenarios that test the repair (`align_reread` and `orbit_live_cut`, run
036) came after it, so its suite holds 44 runs. Run 038 repeats it from the
commit that adds them.

```
usercode: release 1.6, tree digest 0x1a2f of HEAD 19003db7a215, clean
0x01061a2f
release: every full-size run passed
```

## Cause and fix

Run 035 showed a record cut on the wire after an `ORBIT_LENGTH` write. A read
of the previous orbit gave the core its column while the core had no index,
and the close that its column 63 gave, which sent nothing, restarted the
record builder. `19003db` gives the presented column only from a read that
may set the index, and opens a record only at a complete close.

## Timing

```
| seed1 | 0 | 133.96 / 120.00 | 188.22 / 160.00 | 315.06 / 120.02 | 114.00 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 134.43 / 120.00 | 183.45 / 160.00 | 328.30 / 120.02 | 114.84 / 20.00 | checked, 0 violations | meets |
| seed3 | 0 | 128.58 / 120.00 | 190.69 / 160.00 | 338.64 / 120.02 | 112.60 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 126.17 / 120.00 | 181.23 / 160.00 | 294.72 / 120.02 | 114.88 / 20.00 | checked, 0 violations | meets |
| seed1 | clk_core | builder.crc_TRELLIS_FF_Q_3.Q | builder.crc_TRELLIS_FF_Q_6.DI | 7.47 | 25% | 75% | 0.87 |
| seed4 | clk_core | feed.expected_bunch[3]_TRELLIS_FF_Q_6.Q | feed.column_counter_TRELLIS_FF_Q_4.DI | 7.93 | 21% | 79% | 0.41 |
```

| Clock | Candidate `4563ebc` (run 035) | `19003db` |
|---|---|---|
| clk_core | 129.99 to 135.30 MHz | 126.17 to 134.43 MHz |
| clk_capture | 175.96 to 194.55 MHz | 181.23 to 190.69 MHz |

The worst `clk_core` path of seed 4 runs from an expected bunch number
through the accept compare and the column pick, which the repair changed, to
the column counter, with 0.41 ns of slack. Out of context, at `19003db`, the column feed reaches 172.0 and 175.6
MHz and the record builder 169.4 and 187.1 MHz against 160. The design takes
46,522 TRELLIS_COMB, 53,021 TRELLIS_FF, 130 DP16KD and 81 MULT18X18D on seed
1.

## Other stages

```
1822 crossings, 0 failing
reset assertion: 20 asynchronously asserted registers traced, not traced 81 on spi_sck (the clock runs only inside a frame), 0 failing
sdram_pins: 4 of 4 runs within 2.70 ns
pack: wrote build/pnr/mht_top.bit (1448127 bytes)
| USERCODE | 0x01061a2f | 0x01061a2f | ok |
check_bitstream: 0 differences
run.sh: 44 runs, 0 failed
run.sh: passed long (long): 2637 passed, 0 failed, 743 s
| total | 2508 | 2439 | 97.2% | |
```

The netlist smoke run passed 171 checks and the Icarus run 40. The bitstream's
SHA-256 begins `d23d509f9ba79dca`.

## Not checked here

The suite did not yet hold `align_reread` and `orbit_live_cut`.
