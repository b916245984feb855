# Run 027: SDRAM read capture registers fixed beside their pads

A place and route trial of the build inputs of commit `d3fa8e1` (release
number 1.3, `flow/pad_registers.csv`), seeds 1 to 4 side by side with
`make synth pnr` in the working tree, then `scripts/timing_summary.py`,
`scripts/sdram_pins.py` on all four SDFs and `scripts/crossing_report.py` on
seed 1. It decided the placement of the SDRAM read capture for release 1.3
and showed the BCR route fix that followed.

## Cause

In release 1.2 the 16 `clk_read` capture registers belonged to the control
region, X30..96 Y2..23, while data bits 0 to 11 enter at pad columns 6 to 20
and bits 12 to 15 at columns 54 to 58. The placer put the registers around
X54..74 Y3..12, up to 68 columns from their pads, and the pad to register
routes spread over 2.38 ns on seed 1 of run 026. Nothing bounded the spread,
and nothing read the other seeds.

## Fix

`flow/pad_registers.csv` names the capture register, the rising and
falling `clk_core` samples and the hold register behind the falling one.
The pre-place script follows each register's data input back to its pad
and fixes it on a flip-flop site of the nearest logic tile that holds no
other clock or set/reset, capture registers first:

```
floorplan: pad register control.recorder.controller.captured_TRELLIS_FF_Q_7: X6/Y2/SLICEA.FF0, stage 0 from sdram_pins.data_pin[0].pad
floorplan: pad register control.recorder.controller.captured_TRELLIS_FF_Q_8: X9/Y2/SLICEA.FF0, stage 0 from sdram_pins.data_pin[1].pad
floorplan: pad register control.recorder.controller.captured_TRELLIS_FF_Q_9: X9/Y2/SLICEA.FF1, stage 0 from sdram_pins.data_pin[2].pad
floorplan: pad register control.recorder.controller.fall_sample_TRELLIS_FF_Q_8: X6/Y3/SLICEA.FF0, stage 1 from sdram_pins.data_pin[0].pad
floorplan: pad register control.recorder.controller.rise_sample_TRELLIS_FF_Q_1: X5/Y2/SLICEA.FF0, stage 1 from sdram_pins.data_pin[0].pad
```

Every capture register sits in row 2 straight below its pad, on every seed.

## Result

```
| Run | Pad to capture register (ns) | Spread (ns) | Below the bound (ns) | Result |
|---|---|---|---|---|
| seed1 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
| seed2 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
| seed3 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
| seed4 | 0.62 to 0.78 | 0.15 | 2.54 | pass |
sdram_pins: 4 of 4 runs within 2.70 ns
```

| Seed | Spread, release 1.2 (run 026) | Spread, this run |
|---|---|---|
| 1 | 2.38 ns | 0.15 ns |
| 2 | 2.49 ns | 0.15 ns |
| 3 | 1.94 ns | 0.15 ns |
| 4 | 1.76 ns | 0.15 ns |

The read data now cross from `clk_read` into `clk_core` in 0.30 to 0.52 ns
on seed 1 (0.31 to 1.28 ns in run 026), against the bound of 2.0 ns. All
1,821 crossings of seed 1 are within their bounds.

```
| seed1 | 0 | 125.90 / 120.00 | 171.44 / 160.00 | 372.58 / 120.02 | 126.17 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 134.84 / 120.00 | 178.13 / 160.00 | 343.17 / 120.02 | 117.37 / 20.00 | checked, 0 violations | meets |
| seed3 | 0 | 129.80 / 120.00 | 177.87 / 160.00 | 342.82 / 120.02 | 112.55 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 129.62 / 120.00 | 175.56 / 160.00 | 351.99 / 120.02 | 116.50 / 20.00 | checked, 0 violations | meets |
| seed1 | clk_core | bcr$tr_io$IOL.RXDATA0 | bunch.pass_copy_TRELLIS_FF_Q_4.LSR | 7.94 | 12% | 88% | 0.39 |
| seed4 | clk_core | bcr$tr_io$IOL.RXDATA0 | bunch.pass_copy_TRELLIS_FF_Q_8.LSR | 7.71 | 13% | 87% | 0.62 |
```

Every clock is met on all four seeds, hold is checked with no violation,
and no allow option is used.

## The BCR route

The BCR route to a right-hand pass copy was again the worst `clk_core` path
of seeds 1 and 4, and on seed 1 it had 0.39 ns of slack against 0.58 ns at
worst in run 026. The copies stood where they stood in run 026 (the engine 3
copy at X84/Y80 against X80/Y78), so the loss is in the route, not in a new
position. The path ends in the copy's set/reset input: synthesis had mapped
the copy's clear to the flip-flop's set/reset, so the route from the `bcr`
input cell at X0/Y14 ran into an edge-detect LUT beside the copy
(`pass_copy_TRELLIS_FF_Q_4_LSR_LUT4_Z` at X82/Y77), through a second LUT and
then on to the set/reset pin of the copy at X84/Y80.

Commit `69bb7cd` writes each copy's next state as a gated term. Synthesized
alone, every copy bit is now one LUT4 of the BCR sample, the copy's own
previous sample and its two state bits, feeding the flip-flop's data input
with set/reset tied off, so the LUT is placed in the flip-flop's slice. The
relock, slipped relock, core reset and BCR error scenarios pass on it. Its
place and route is the release 1.3 run (run 028).

## Not checked here

The trial ran no simulation, coverage or bitstream stage; the release run
does. The placement picture is seed 1 of this run.
