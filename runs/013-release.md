# Run 013: release 1.0, commit `d055e1f`

`make -k -j8 release` from a clean clone of commit `d055e1f` under
`/var/cache`, with an empty build folder. It took 40 minutes on the 15-core
machine and ended with `release: every full-size run passed` (make exit code
0). Every figure of release 1.0 in the README comes from this run.

## Place and route

Seeds 1 to 4 side by side, nextpnr-ecp5 0.11.1 (`--85k --package CABGA381
--speed 8`, the committed LPF, the static placer, the floorplan of
`flow/floorplan.csv`, no allow option). The committed seed is 1.

```
| Seed | Exit | clk_core (MHz) | clk_capture (MHz) | clk_tx (MHz) | spi_sck (MHz) | Hold | Result |
|---|---|---|---|---|---|---|---|
| seed1 | 0 | 124.05 / 120.00 | 161.16 / 160.00 | 339.79 / 120.02 | 115.22 / 20.00 | 0 | meets |
| seed2 | 0 | 121.80 / 120.00 | 167.39 / 160.00 | 340.02 / 120.02 | 113.96 / 20.00 | 0 | meets |
| seed3 | 0 | 123.12 / 120.00 | 176.46 / 160.00 | 322.06 / 120.02 | 118.61 / 20.00 | 0 | meets |
| seed4 | 1 | 116.33 / 120.00 FAIL | 167.59 / 160.00 | 355.11 / 120.02 | 109.25 / 20.00 | 0 | fails |

Release rule: pass
```

- Every clock is met on the committed seed 1 and on seeds 2 and 3. Seed 4
  misses clk_core by 3%.
- `eclk_tx`: nextpnr derives its 240 MHz constraint and routes it on the
  bank 2 edge clock. It drives only the ODDRX2F output registers, so nextpnr
  has no register-to-register path on it to report.
- Hold: the Hold column counts the hold violations that the log reports.
  nextpnr 0.11.1 reports no hold figures for ECP5, so the 0 means not
  checked: hold inside a clock domain is not checked by this run.
  Correction made for release 1.1 (finding LR-19): nextpnr 0.11.1 does
  check hold after routing and prints its count only when it finds a
  violation, so the 0 was a check with no violation, under a model that gives
  the global clock nets no delay.

| Seed | Clock | Worst path | Delay | Slack | Cause |
|---|---|---|---|---|---|
| 1 | clk_core | `control.spy.memory` read data to the register block's answer | 8.06 ns, 58% logic | 0.27 ns | block RAM output delay and the answer select |
| 1 | clk_capture | link 0 phase loop, `frame_delay` to `aligned_r` | 6.20 ns | 0.05 ns | the 7-bit delay compare and the select add in one cycle |
| 2 | clk_core | output spy word to its block RAM input | 8.21 ns, 80% routing | 0.12 ns | the spy memory sits in row 22, below the control logic |
| 3 | clk_core | control reset copy to `access_bad_address` reset | 8.12 ns | 0.21 ns | the register block's access decode takes the control reset as logic |
| 4 | clk_core | control reset copy through the access decode to `access_receiver.answered` | 8.60 ns, 81% routing | -0.26 ns | the same decode; the reset copy was placed 19 rows below the control logic |

Crossings on seed 1 (`make crossings`): 1,821 crossings, none failing. The
bounds use the assumed skew of 0.6 ns early to 1.0 ns late between the CLKOP
global and the CLKDIVF output, because the SDF has no delay from a global
buffer to a clock pin and no arcs for the PLL and CLKDIVF.

```
| From | To | Method | Crossings | Min (ns) | Max (ns) | Failing |
| clk_capture | clk_core | bounded | 528 | 0.30 | 3.65 | 0 |
| clk_core | clk_tx | bounded | 27 | 0.43 | 0.73 | 0 |
| clk_read | clk_core | bounded | 32 | 0.31 | 0.71 | 0 |
| spi_sck | clk_core | bounded | 585 | 0.31 | 4.53 | 0 |
1821 crossings, 0 failing
```

The 27 output word registers (`clk_core` into the falling-edge `clk_tx`
registers in their region) take 0.43 to 0.73 ns against 2.9 ns.

SDRAM pins of seed 1 (`make sdram-pins`, run on this run's SDF after it
finished, with the script added after `d055e1f`):

```
pad to capture register: 0.71 to 2.87 ns, spread over the 16 bits 2.17 ns
I/O logic to pad: 0.10 to 0.10 ns over 39 outputs
```

Floorplan: every seed bound the cells of all 23 regions and fixed 81
multipliers (`floorplan: region output_word: 27 cells bound to X121..124
Y14..41`). Utilization: 42,588 LUT4, 51,454 flip-flops, 130 DP16KD and 81
MULT18X18D of the 83,640, 83,640, 208 and 156 of the device.

Bitstream: `build/pnr/mht_top.bit` from seed 1, 1,395,753 bytes, SHA-256
beginning `026d9c1dbd9ccd8c`. It is not committed. After the run,
`make bitstream COMMITTED_SEED=1 SEEDS=1` from another clean clone of
`d055e1f` gave the same bitstream byte for byte (same size and SHA-256).

![placement](013-release.png)

## Simulation

| Stage | Result |
|---|---|
| `release-sim` | 25 runs, 0 failed: the 15 cases and the scenarios `reset_core`, `reset_tx`, `reset_capture`, `relock`, `relock_slipped`, `tx_phase`, `bcr_error`, `arrival`, `sdram_bringup` at 500 and 3,000 ps |
| `release-long` | 1,000 events at one per 64 BC with no gap, 2,560 checks passed, latency 95 to 95 BC over 1,000 records, 20 ring records compared with the model |
| `coverage` | the same 25 runs with line coverage, 97.1% against 90% |
| `netlist-smoke` | the smoke case on the synthesized netlist, 93 checks passed |
| `four-state` | the smoke case in Icarus, 23 checks passed |

## What is left

- Seed 4 misses clk_core (116.33 MHz). The register block's access decode
  takes the control reset copy into its logic (`commit` includes
  `!rst_core`), so a reset copy placed away from the control logic lengthens
  the path. A trial with the reset copies in their units' regions met
  clk_core on every seed but lost clk_capture on two (run 014).
- clk_capture has 0.05 ns of slack on seed 1 in the phase loop's select.
- Hold is not reported by nextpnr for ECP5.
