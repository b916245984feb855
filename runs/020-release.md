# Run 020: release 1.1, commit `b0a2cdc`

`make -k -j8 release` from a clean clone of commit `b0a2cdc` under
`/var/cache`, with an empty build folder. It took 50 minutes and ended with
`release: every full-size run passed` (make exit code 0). For its first 16
minutes a place and route trial of the previous commit (`caceb67`, the same
design without the bunch counter's keep attribute) shared the machine. That
trial was stopped unfinished to free the machine, and it decided nothing.
Every figure of release 1.1 in the README comes from this run.

## Place and route

Seeds 1 to 4 side by side, nextpnr-ecp5 0.11.1 (`--85k --package CABGA381
--speed 8`, the committed LPF, the static placer, the floorplan of
`flow/floorplan.csv`, no allow option). The committed seed is 1.

```
| Seed | Exit | clk_core (MHz) | clk_capture (MHz) | clk_tx (MHz) | spi_sck (MHz) | Hold | Result |
|---|---|---|---|---|---|---|---|
| seed1 | 0 | 128.50 / 120.00 | 172.12 / 160.00 | 328.62 / 120.02 | 118.54 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 124.44 / 120.00 | 176.58 / 160.00 | 344.35 / 120.02 | 118.05 / 20.00 | checked, 0 violations | meets |
| seed3 | 0 | 126.86 / 120.00 | 179.76 / 160.00 | 323.00 / 120.02 | 112.40 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 125.02 / 120.00 | 189.93 / 160.00 | 334.22 / 120.02 | 121.61 / 20.00 | checked, 0 violations | meets |

Hold is checked by nextpnr-0.11.1 within each clock edge and between related clocks. Its model gives global clock nets no delay.
```

Every clock is met on all four seeds. Hold is checked on every seed with no
violation, within the model that `doc/clocking.rst` describes (no skew on a
global clock net). `eclk_tx` drives only the ODDRX2F output registers, so
nextpnr has no register-to-register path on it to report.

| Seed | Clock | Worst path | Delay | Slack |
|---|---|---|---|---|
| 1 | clk_core | `control.registers.playback_target` to the access answer's set/reset | 7.78 ns, 75% routing | 0.55 ns |
| 2 | clk_core | `bunch.bcr_error` to the builder's `bc_word` enable | 8.04 ns, 84% routing | 0.30 ns |
| 3 | clk_core | `control.registers.playback_target` to the access answer's set/reset | 7.88 ns | 0.45 ns |
| 4 | clk_core | `bunch.bcr_error` to the builder's `bc_word` enable | 8.00 ns, 84% routing | 0.33 ns |
| 1 | clk_capture | link 3 frame window to `column_crc` | 5.81 ns | 0.44 ns |
| 2 to 4 | clk_capture | link frame window to `column_crc`, phase loop state | 5.26 to 5.66 ns | 0.59 to 0.99 ns |

| Clock | Release 1.0 (run 013) | Release 1.1 |
|---|---|---|
| clk_core | 116.33 to 124.05 MHz, seed 4 fails | 124.44 to 128.50 MHz |
| clk_capture | 161.16 to 176.46 MHz | 172.12 to 189.93 MHz |
| LUT4 | 42,588 | 46,435 of 83,640 |
| Flip-flops | 51,454 | 52,851 of 83,640 |

## Crossings and pins

```
| clk_core | clk_tx | bounded | 27 | 0.31 | 0.77 | 0 |
| clk_capture | clk_core | bounded | 528 | 0.30 | 3.78 | 0 |
| spi_sck | clk_core | bounded | 585 | 0.31 | 4.64 | 0 |
1821 crossings, 0 failing
pad to capture register: 0.72 to 2.49 ns, spread over the 16 bits 1.77 ns
I/O logic to pad: 0.10 to 0.10 ns over 39 outputs
```

The 27 output word crossings take 0.38 to 0.77 ns against 2.9 ns. The
clock arrival in the SDF is still 0.00 ns on all 53,338 global clock pins, so
the crossing bounds keep the assumed skew.

## Simulation

| Run | Result |
|---|---|
| 21 cases and 10 scenarios (`make release-sim`) | 31 runs, every record bit for bit, 0 failures; the six central cases 107 to 125 checks each, `playback` 3,345 checks |
| 1,000 events at full rate, central band 12 and threshold 45 (`make release-long`) | 1,000 of 1,000 records match, latency 95 BC for all, 20 ring records read back, 2,570 checks |
| Line coverage, the suite in Verilator | 97.0% (2,363 of 2,436 lines); lowest `mht_cordic.sv` 77.6% (lines 73 to 84, a constant function evaluated at elaboration), `link_frame.sv` 86.4% |
| Netlist smoke test | 103 checks, 0 failures |
| Icarus four-state smoke run | 33 checks, 0 failures |
| Bitstream, seed 1 | 1,446,193 bytes, SHA-256 `314729f413f2d79259783500dcdf3f660957c984b1d863bdc26d6a27ec3c1a43` |

Not checked by this run: hold against real clock skew (nextpnr has none),
and the lockstep comparisons of the register block and the receiver, which
need the git history and ran only in their own work.

![placement](020-release.png)

Placement of seed 1.
