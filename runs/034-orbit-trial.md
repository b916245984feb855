# Run 034: trial layout of the current-orbit index rule

One place and route trial of commit `2f62bb3`, seeds 1 to 4 side by side,
with `make -k timing crossings sdram-pins` in the working checkout, 36
minutes beside a CI run and testbench runs, exit 0. It checked that the
column feed still closes with the flag that marks a read of the current
orbit, which is the only read that may set the column index.

## Cause and fix

In the first `ALIGN_DELAY` BCs of an orbit the read point names counts of
the previous orbit. After a shorter `ORBIT_LENGTH` those counts hold entries
sent 40 BC before the data due, and they still pass the bunch check on the
new count. The first of them set the column index after the change, every
later entry disagreed with it, and every link stayed zeroed until a core
reset. A flag now follows each send count from pass 1 to the check and marks
a count that did not wrap. `first_found` takes that flag instead of the
plain current-schedule flag, so the logic depth of pass 1 is unchanged.

Out of context the column feed reached 170.2 and 183.8 MHz against 160 on
seeds 1 and 2 (release 1.5: 182.9 and 172.1 MHz).

## Results

```
| seed1 | 0 | 131.20 / 120.00 | 182.68 / 160.00 | 319.39 / 120.02 | 128.09 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 129.99 / 120.00 | 175.96 / 160.00 | 343.64 / 120.02 | 133.10 / 20.00 | checked, 0 violations | meets |
| seed3 | 0 | 135.30 / 120.00 | 179.34 / 160.00 | 340.14 / 120.02 | 116.16 / 20.00 | checked, 0 violations | meets |
| seed4 | 0 | 132.96 / 120.00 | 194.55 / 160.00 | 319.59 / 120.02 | 114.03 / 20.00 | checked, 0 violations | meets |
Release rule: pass
1822 crossings, 0 failing
reset assertion: 20 asynchronously asserted registers traced, not traced 81 on spi_sck (the clock runs only inside a frame), 0 failing
sdram_pins: 4 of 4 runs within 2.70 ns
```

| Seed | clk_core, release 1.5 (run 033) | `2f62bb3` | clk_capture, release 1.5 | `2f62bb3` |
|---|---|---|---|---|
| 1 | 132.05 MHz | 131.20 MHz | 183.96 MHz | 182.68 MHz |
| 2 | 135.24 MHz | 129.99 MHz | 173.73 MHz | 175.96 MHz |
| 3 | 133.46 MHz | 135.30 MHz | 182.18 MHz | 179.34 MHz |
| 4 | 134.57 MHz | 132.96 MHz | 189.47 MHz | 194.55 MHz |

The worst `clk_core` paths end in the recorder's prefetch flag (seed 1,
0.71 ns of slack), the register block's answer from the spy memory (seed 2,
0.64 ns) and the feed's word registers behind the alignment buffers (seeds
3 and 4, 0.94 and 0.81 ns). None of them passes through the new flag. The
design takes 46,547 TRELLIS_COMB and 53,021 TRELLIS_FF, 7 fewer and 3 more
than release 1.5. The SDRAM read capture spread is 0.15 to 0.35 ns on the
four seeds against the bound of 2.70 ns.

The picture is seed 1 (`runs/034-orbit-trial.png`).

## Not checked here

The trial ran no simulation, no bitstream and no coverage. The restart
scenarios, run on `2f62bb3` beforehand, each failed at one event: an event
whose column 0 is read in the first `ALIGN_DELAY` BCs after the BCR that
starts the core is no longer sent, and the testbench still expected it.
The release run (run 035) covers the simulations.
