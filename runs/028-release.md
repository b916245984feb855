# Run 028: release 1.3, commit `69bb7cd`

`make -k -j8 release` from a clean clone of commit `69bb7cd` under
`/var/cache`, with an empty build folder. It took 69 minutes and ended with
`release: every full-size run passed` (make exit code 0). Every figure of
release 1.3 in the README comes from this run. The pad register trial of
`d3fa8e1` (run 027) came before it, and `69bb7cd` adds the BCR route fix
that run 027 led to.

## Dirty tree

Before the release run, `make -k -j8 release` in a second clean clone of
`69bb7cd` with one line appended to `rtl/bunch_counter.sv` stopped before any
stage and made no build folder:

```
python3 flow/usercode.py --require-clean
usercode: uncommitted:  M rtl/bunch_counter.sv
usercode: release 1.3, tree digest 0xd417 of HEAD 69bb7cdd6f26, 1 uncommitted changes to build inputs
0x8103d417
usercode: ERROR: a release needs build inputs without uncommitted changes
make: *** [Makefile:101: clean-tree] Error 1
make: Target 'release' not remade because of errors.

real	0m0.273s
```

## Place and route

Seeds 1 to 4 side by side, nextpnr-ecp5 0.11.1 (`--85k --package CABGA381
--speed 8`, the committed LPF, the static placer, the floorplan of
`flow/floorplan.csv` and the pad registers of `flow/pad_registers.csv`, no
allow option). The committed seed is 1.

```
| Seed | Exit | clk_core (MHz) | clk_capture (MHz) | clk_tx (MHz) | spi_sck (MHz) | Hold | Result |
|---|---|---|---|---|---|---|---|
| seed1 | 0 | 133.69 / 120.00 | 181.92 / 160.00 | 312.40 / 120.02 | 125.75 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 131.06 / 120.00 | 179.82 / 160.00 | 336.13 / 120.02 | 120.26 / 20.00 | checked, 0 violations | meets |
| seed3 | 0 | 128.63 / 120.00 | 188.68 / 160.00 | 344.83 / 120.02 | 127.45 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 134.92 / 120.00 | 180.38 / 160.00 | 340.83 / 120.02 | 116.43 / 20.00 | checked, 0 violations | meets |
Release rule: pass
```

Every clock is met on all four seeds, and hold is checked on every seed with
no violation, within nextpnr's model (README, Known issues). All 23
floorplan regions are bound, 81 multipliers and the 64 pad registers fixed,
on every seed.

| Seed | Clock | Worst path | Delay | Slack |
|---|---|---|---|---|
| 1 | clk_core | a bunch counter pass copy to a playback write enable | 7.48 ns, 78% routing | 0.85 ns |
| 2 | clk_core | link 2 alignment buffer to the feed's word register | 7.63 ns, 42% routing | 0.70 ns |
| 3 | clk_core | link 2 alignment buffer to the feed's word register | 7.77 ns, 45% routing | 0.56 ns |
| 4 | clk_core | a bunch counter pass copy to a playback write enable | 7.41 ns, 78% routing | 0.92 ns |
| 1 to 4 | clk_capture | a receiver's frame window to its column CRC, or the phase loop | 5.30 to 5.56 ns | 0.69 to 0.95 ns |

The BCR route to a pass copy is the worst path of no seed. Read from each
seed's SDF, the longest route from the `bcr` input cell to a copy is 5.65,
5.65, 5.84 and 5.84 ns, into the LUT in the copy's slice. In run 026 the
longest was 6.08 to 6.56 ns to the first of two gates in front of the copy's
set/reset input.

| Clock | Release 1.2 (run 026) | Release 1.3 |
|---|---|---|
| clk_core | 128.24 to 133.23 MHz | 128.63 to 134.92 MHz |
| clk_capture | 173.58 to 186.99 MHz | 179.82 to 188.68 MHz |
| clk_tx | 351.99 to 373.83 MHz | 312.40 to 344.83 MHz |
| LUT4 | 46,461 of 83,640 | 46,423 of 83,640 |
| Flip-flops | 52,948 of 83,640 | 52,948 of 83,640 |

## SDRAM read capture

```
sdram_pins: bound 2.70 ns from /var/cache/trachyte-mht/release-69bb7cd/doc/timing_budget.rst
seed1: pad to capture register 0.62 to 0.78 ns, spread over the 16 bits 0.15 ns; I/O logic to pad 0.10 to 0.10 ns over 39 outputs
| Run | Pad to capture register (ns) | Spread (ns) | Below the bound (ns) | Result |
|---|---|---|---|---|
| seed1 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
| seed2 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
| seed3 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
| seed4 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
sdram_pins: 4 of 4 runs within 2.70 ns
```

| Seed | Release 1.2 (run 026) | Release 1.3 |
|---|---|---|
| 1 | 2.38 ns | 0.15 ns |
| 2 | 2.49 ns | 0.15 ns |
| 3 | 1.94 ns | 0.15 ns |
| 4 | 1.76 ns | 0.15 ns |

## Crossings

```
| clk_capture | clk_core | bounded | 528 | 0.30 | 3.91 | 0 |
| clk_core | clk_tx | bounded | 27 | 0.31 | 0.73 | 0 |
| clk_read | clk_core | bounded | 32 | 0.30 | 0.52 | 0 |
| spi_sck | clk_core | bounded | 585 | 0.31 | 4.66 | 0 |
1821 crossings, 0 failing
```

The read data cross into `clk_core` in 0.30 to 0.52 ns (0.31 to 1.28 ns in
run 026) against the bound of 2.0 ns.

## Bitstream

```
pack: USERCODE 0x0103d417 (from the build inputs in git)
pack: ecppack --compress --spimode fast-read --freq 62.0 --usercode 17028119 build/pnr/seed1/mht_top.config build/pnr/mht_top.bit
pack: wrote build/pnr/mht_top.bit (1444090 bytes)
check_bitstream: device ID 0x41113043 (LFE5U-85F), control register 0x4000003b
check_bitstream: 13294 configuration frames (CRC checked), 33280 EBR frames
| USERCODE | 0x0103d417 | 0x0103d417 | ok |
check_bitstream: 0 differences
```

SHA-256 `e82c162ba492fb482ddb4ec62c273a563198d823f395bc4ecbdf3869ea42bab7`.
At 62.0 MHz and one bit per clock the 11,552,720 bits load in 0.186 s.

## Simulation

| Run | Result |
|---|---|
| 21 cases and 10 scenarios (`make release-sim`) | 31 runs, every record bit for bit and every first bit at its `clk_tx` cycle, 0 failures; `playback` 3,355 checks |
| 1,000 events at full rate, central band 12 and threshold 45 (`make release-long`) | 1,000 of 1,000 records match, latency 95 BC for all, 20 ring records read back, 2,637 checks |
| Line coverage, the suite in Verilator | 97.0% (2,368 of 2,441 lines); `bunch_counter.sv` 100%, lowest `mht_cordic.sv` 77.6% (a constant function evaluated at elaboration), `link_frame.sv` 86.4% |
| Netlist smoke test | 171 checks, 0 failures |
| Icarus four-state smoke run | 40 checks, 0 failures |

## Rebuild

`make bitstream COMMITTED_SEED=1 SEEDS=1` from a clean clone of `0281973`,
the document and run record commit that follows the release, took 46 minutes
beside its CI run (run 029) and gave USERCODE 0x0103d417 and the release
bitstream byte for byte:

```
pack: USERCODE 0x0103d417 (from the build inputs in git)
pack: wrote build/pnr/mht_top.bit (1444090 bytes)
check_bitstream: expected USERCODE from git: release 1.3, tree digest 0xd417 of HEAD 0281973d0afd, clean
check_bitstream: 0 differences
e82c162ba492fb482ddb4ec62c273a563198d823f395bc4ecbdf3869ea42bab7  build/pnr/mht_top.bit
e82c162ba492fb482ddb4ec62c273a563198d823f395bc4ecbdf3869ea42bab7  ../release-69bb7cd/build/pnr/mht_top.bit
```

Not checked by this run: hold against real clock skew (nextpnr has none),
the SDRAM read capture figures that the budget marks assumed, the lockstep
comparisons of the register block and the receiver, which need the git
history, `make tb-plants` (run 025) and `make ooc`, since no unit that it
times changed.

![placement](028-release.png)
