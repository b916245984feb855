# Run 030: trial layout of the column index, reset and recorder repairs

A place and route trial of commit `242db04`, made with
`make -k -j8 timing crossings sdram-pins picture` in a clean clone, seeds 1
to 4 side by side, in 22 minutes. It checked that the repaired column feed,
the clocked core resets and the calibration restore still close, and it
found two gaps in the crossing report that the next commit closed.

## Reset assertion in the release 1.3 netlist

The new reset check of `scripts/crossing_report.py` traces every
asynchronously asserted flip-flop of the synthesized netlist. On the
netlist of release 1.3 (`b5de852`, synthesized in this session) it fails
2,655 register inputs in the core and capture domains:

```
31 asynchronously asserted registers traced, not traced 81 on spi_sck
builder_reset 774, control_reset 502, feed_reset 451, link_reset 148, rst_config 134,
engine_reset[0..3] 122, 119, 119, 118, rst_capture[0..3] 42 each
{'reset': 'control_reset', 'destination': 'align_delay[0]', 'pin': 'CE', 'problem': 'held by the reset'}
{'reset': 'control_reset', 'destination': 'control.registers.shadow.0.0', 'pin': 'ADA0', 'problem': 'reaches a DP16KD input'}
```

The control copy alone holds 398 setting and state registers by their
enables and reaches the calibration shadow's EBR, which is the partly
written setting and calibration entry that a core reset beside an edge
could leave. In `242db04` every domain reset that logic uses asserts on the
clock as well, and the check reads 20 traced, 0 failing.

## Result

```
| Seed | Exit | clk_core (MHz) | clk_capture (MHz) | clk_tx (MHz) | spi_sck (MHz) | Hold | Result |
| seed1 | 0 | 132.42 / 120.00 | 177.94 / 160.00 | 317.26 / 120.02 | 123.05 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 132.36 / 120.00 | 200.84 / 160.00 | 360.62 / 120.02 | 117.44 / 20.00 | checked, 0 violations | meets |
| seed3 | 0 | 131.51 / 120.00 | 182.55 / 160.00 | 275.79 / 120.02 | 128.14 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 130.38 / 120.00 | 186.92 / 160.00 | 364.17 / 120.02 | 118.08 / 20.00 | checked, 0 violations | meets |
| seed1 | clk_core | feed.word2[0]_TRELLIS_FF_Q_3.Q | feed.column_trained_TRELLIS_FF_Q.DI | 7.55 | 22% | 78% | 0.78 |
1821 crossings, 0 failing
reset assertion: 20 asynchronously asserted registers traced, not traced 81 on spi_sck (the clock runs only inside a frame), 0 failing
```

| Seed | clk_core, release 1.3 (run 028) | clk_core, this run |
|---|---|---|
| 1 | 133.69 MHz | 132.42 MHz |
| 2 | 131.06 MHz | 132.36 MHz |
| 3 | 128.63 MHz | 131.51 MHz |
| 4 | 134.92 MHz | 130.38 MHz |

The worst `clk_core` path of seed 1 now ends at the column index, because
the accept decision takes the read's schedule flag as one more term. It
keeps 0.78 ns. The SDRAM read capture spread stayed 0.15 ns on every seed.

## Gaps found

The report listed no `pin:bcr` crossing at all. The `bcr` input register is
an IDDRX1F in the I/O cell, and the report took only an I/O cell's output
data, clock enable and set/reset as endpoints, so the row bounding the BCR
route matched nothing in the full design in every release. Its pad input is
now an endpoint, and the route reads 0.05 ns against the 2.0 ns of the
budget on this placement.

Naming the destinations of the two rows that took every path between
`spi_sck` and `clk_core` showed 36 registers of the SPI slave that synthesis
had named after nets they drive, most of them bits of the answer shift
register. The slave's registers that take the core's answer now keep their
names in synthesis, and the rows name them.

## Not checked here

The top-level testbench did not run in this trial, and the bitstream was not
packed.

## Second trial

A second trial of `909a17c`, which adds the restored bounds and the kept
register names, with `make -k -j8 timing crossings sdram-pins picture
bitstream` in a clean clone, passed every stage:

```
| seed1 | 0 | 132.10 / 120.00 | 185.70 / 160.00 | 371.33 / 120.02 | 114.78 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 122.96 / 120.00 | 202.80 / 160.00 | 360.62 / 120.02 | 111.51 / 20.00 | checked, 0 violations | meets |
| seed3 | 0 | 129.20 / 120.00 | 190.80 / 160.00 | 292.65 / 120.02 | 119.62 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 131.01 / 120.00 | 184.95 / 160.00 | 305.06 / 120.02 | 118.40 / 20.00 | checked, 0 violations | meets |
| seed2 | clk_core | bunch.pass_copy_TRELLIS_FF_Q_8.Q | feed.spy_towers_TRELLIS_FF_Q_153.CE | 8.13 | 11% | 89% | 0.20 |
| bcr$tr_io | bcr_sample | pin:bcr | clk_core | data | 0.00 | 0.05 | 0.05 | - .. 2.0 | bounded | ok |
| clk_core | spi_sck | bounded | 271 | 0.56 | 4.56 | 0 |
1822 crossings, 0 failing
reset assertion: 20 asynchronously asserted registers traced, not traced 81 on spi_sck (the clock runs only inside a frame), 0 failing
```

Every destination between `spi_sck` and `clk_core` is now matched by a
named row. Seed 2 kept only 0.20 ns on `clk_core`, on a pass copy's route
into the enable of the input spy's column register, with 89% of the delay in
routing.
