# Run 038: release 1.6

`make -k -j8 release` in a clean clone of commit `1ee38e3`, release number
1.6, on the 15-core machine, in 47 minutes, exit 0. Every stage passed:
`clean-tree`, place and route on four seeds, the timing and crossing
reports, the SDRAM read capture spread, the picture, the bitstream with its
readback, the suite, the 1,000-event run, coverage, the netlist smoke run and
the Icarus run.

```
usercode: release 1.6, tree digest 0x1a2f of HEAD 1ee38e3cfdd4, clean
0x01061a2f
release: every full-size run passed
```

## What changed

Release 1.5 took the column index from the first accepted entry after a start
or a schedule change. After a shorter `ORBIT_LENGTH` took effect in the first
`ALIGN_DELAY` BCs of an orbit, an entry left from the previous orbit passed
the bunch check on the new count and set the index, and every link stayed
zeroed until a core reset. The core now takes the index only from a read at
BCN `ALIGN_DELAY` or later (`2f62bb3`).

A run outside the suite then showed a record cut on the wire (run 035). A
read of the previous orbit still gave the core its column while the core had
no index, and the close of its column 63, which sent nothing, restarted the
record builder. Such a read now leaves the core on its own count, and the
record builder opens a record only at a complete close (`19003db`). The
second change also mends an `ALIGN_DELAY` raise of less than 24 BC early in an
event, which reads column 63 of the event before again on the current orbit
(run 036).

## Timing

The build inputs equal those of run 037, and the four placements, the timing,
the crossings and the bitstream are the same to the last digit.

```
| seed1 | 0 | 133.96 / 120.00 | 188.22 / 160.00 | 315.06 / 120.02 | 114.00 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 134.43 / 120.00 | 183.45 / 160.00 | 328.30 / 120.02 | 114.84 / 20.00 | checked, 0 violations | meets |
| seed3 | 0 | 128.58 / 120.00 | 190.69 / 160.00 | 338.64 / 120.02 | 112.60 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 126.17 / 120.00 | 181.23 / 160.00 | 294.72 / 120.02 | 114.88 / 20.00 | checked, 0 violations | meets |
```

| Clock | Release 1.5 (run 033) | Release 1.6 |
|---|---|---|
| clk_core | 132.05 to 135.24 MHz | 126.17 to 134.43 MHz |
| clk_capture | 173.73 to 189.47 MHz | 181.23 to 190.69 MHz |

The design takes 46,522 TRELLIS_COMB, 53,021 TRELLIS_FF, 130 DP16KD and 81
MULT18X18D on seed 1. Out of context, at `19003db`, the column feed reaches
172.0 and 175.6 MHz and the record builder 169.4 and 187.1 MHz against 160.

## Crossings, resets and SDRAM

```
| pin:bcr | clk_core | bounded | 1 | 0.05 | 0.05 | 0 |
| clk_core | clk_tx | bounded | 27 | 0.31 | 0.83 | 0 |
| clk_read | clk_core | bounded | 32 | 0.30 | 0.52 | 0 |
1822 crossings, 0 failing
reset assertion: 20 asynchronously asserted registers traced, not traced 81 on spi_sck (the clock runs only inside a frame), 0 failing
seed4: pad to capture register 0.62 to 0.83 ns, spread over the 16 bits 0.21 ns; I/O logic to pad 0.10 to 0.10 ns over 39 outputs
sdram_pins: 4 of 4 runs within 2.70 ns
```

Seeds 1 to 3 give 0.62 to 0.78 ns and a spread of 0.15 ns.

## Bitstream

```
pack: wrote build/pnr/mht_top.bit (1448127 bytes)
check_bitstream: 13294 configuration frames (CRC checked), 33280 EBR frames
| USERCODE | 0x01061a2f | 0x01061a2f | ok |
check_bitstream: 0 differences
```

SHA-256 `d23d509f9ba79dca15f228d16cc5e7422f78540a5b8c3466ff42ec6c79949772`.
At 62.0 MHz and one bit per clock the 11,585,016 bits load in 0.187 s.

## Simulation

| Run | Result |
|---|---|
| 21 cases and 25 scenario runs (`make release-sim`) | 46 runs, 0 failures, every record bit for bit and every first bit at its `clk_tx` cycle; `align_reread` 246 checks, `orbit_live_cut` 239, `orbit_live`, `orbit_live_early` and `orbit_live_longer` 239 each, `align_live` 242, `restart_core` 246 |
| 1,000 events at full rate (`make release-long`) | 2,637 checks, 0 failures |
| Line coverage, the suite in Verilator | 97.2% (2,439 of 2,508 lines); `column_feed.sv` 100%, `record_builder.sv` 98.2% (lines 146 and 158, the tag mismatch flags) |
| Netlist smoke test | 171 checks, 0 failures |
| Icarus four-state smoke run | 40 checks, 0 failures |

The new scenarios on earlier RTL (run 036, `tb/top/README.md`):

| Run | Release 1.5 | `4563ebc` | Release 1.6 |
|---|---|---|---|
| `orbit_live` | 120 passed, 118 failed, every link zeroed from event 7 on | 239 passed | 239 passed |
| `orbit_live_longer` | 136 passed, 103 failed | 239 passed | 239 passed |
| `orbit_live_cut` | 119 passed, 119 failed | 238 passed, 1 failed, event 5 cut | 239 passed |
| `align_reread` | 240 passed, 5 failed | 241 passed, 4 failed, event 6 not sent, event 18 cut | 246 passed |

Release 1.5 also fails the `VERSION` check in each of its runs.

## Not checked here

The `orbit_live` runs write `ORBIT_LENGTH` at four landings and two lengths
only. No run starts a source on another count before the first BCR, and no run
looks at the receivers' write addresses across an `ORBIT_LENGTH` change (the
README's known issues).

## Plants, rebuild and CI

`make tb-plants` is not a release stage. Run at `51a9141`, it stopped with
`FAIL: abort_one_cycle could not be planted`, because the record builder's
clear line, whose text the plant replaces, had changed. `92033e4` gives the
plant the new line, and then both release 1.1 behaviours were caught:

```
caught: run.sh: FAILED random (bcr_error): 153 passed, 1 failed, exit code 1, 69 s
caught: run.sh: FAILED smoke (case): 168 passed, 3 failed, exit code 1, 64 s
2 passed, 0 failed
```

`.ci/run` with an empty HOME in a clean clone of `51a9141`, a document commit
whose build inputs equal those of `1ee38e3`, passed every stage in 7 minutes
beside the rebuild below.


`make bitstream COMMITTED_SEED=1 SEEDS=1` in a clean clone of `51a9141` took
22 minutes beside CI and gave the release bitstream byte for byte:

```
usercode: release 1.6, tree digest 0x1a2f of HEAD 51a914181482, clean
pack: USERCODE 0x01061a2f (from the build inputs in git)
d23d509f9ba79dca15f228d16cc5e7422f78540a5b8c3466ff42ec6c79949772  build/pnr/mht_top.bit
```

`3951943` then moved three groups of lines that the live scenarios repeated
into shared tasks of the testbench. Run after it, `align_change`, `align_live`,
`align_live_edge`, `align_reread`, the four `orbit_live` runs and
`restart_core` gave the same checks as in the release run, and the run that
must stop (`align_reread +reread_column=8`) still stops. Its first form did
not build in Icarus, because Icarus takes no output port on a function, so
the due-record count is a task (`tb/top/run.sh --icarus`, 40 checks, passed).
The rest of the suite was not run again on it.

`.ci/run` with an empty HOME in a clean clone of `7058265` passed every stage
in 8 minutes.
