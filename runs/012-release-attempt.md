# Run 012: release attempt of `f7d8d18`, the first with the sized floorplan

`make -k -j8 release` from a clean clone of commit `f7d8d18` under
`/var/cache`, seeds 1 to 4 side by side with the floorplan of run 011 and
the static placer. Every seed placed and routed (exit code 1, timing not
met). The run was stopped after place and route, the crossings, the
bitstream, the 1,000-event run and the netlist smoke run had finished,
because the clk_core fixes below went into the next attempt.

```
| seed1 | 1 | 118.39 / 120.00 FAIL | 176.83 / 160.00 | 366.43 / 120.02 | 112.98 / 20.00 | 0 | fails |
| seed2 | 1 | 113.34 / 120.00 FAIL | 161.00 / 160.00 | 364.83 / 120.02 | 129.85 / 20.00 | 0 | fails |
| seed3 | 1 | 110.79 / 120.00 FAIL | 172.29 / 160.00 | 343.17 / 120.02 | 113.58 / 20.00 | 0 | fails |
| seed4 | 1 | 117.97 / 120.00 FAIL | 171.50 / 160.00 | 346.26 / 120.02 | 117.77 / 20.00 | 0 | fails |
```

Columns: seed, exit code, clk_core, clk_capture, clk_tx, spi_sck (achieved /
target MHz), hold figures reported, result. nextpnr derives the 240 MHz
constraint of `eclk_tx` and routes it on the bank 2 edge clock, but the net
drives only the ODDRX2F output registers, so it has no register-to-register
path to report. Hold: nextpnr 0.11.1 reports none for ECP5.

| Clock | Run 008 (no floorplan) | This run | Worst paths here |
|---|---|---|---|
| clk_core | 113.8 to 127.3 | 110.8 to 118.4 | the `bcr` sample from its I/O cell through the bunch counter's edge gate to a pass copy's reset (seed 1, 8.45 ns, 86% routing) and to a playback write enable (seed 2, 8.82 ns); link 1's status and arrival figures into the register read select (seeds 3 and 4, 9.03 and 8.48 ns, 80 to 82% routing) |
| clk_capture | 138.6 to 154.9 | 161.0 to 176.8, met on every seed | the phase loop's `aligned_r` (0.45 to 0.59 ns slack) and the frame state to the frame count reset (seed 2, 0.04 ns slack) |
| clk_tx | 195.4 to 212.0 | 343.2 to 366.4 | met |

Crossings on seed 1: 1,821 crossings, none failing. The output word
(`builder.transmit_*` into the falling-edge registers in their region) took
0.52 to 0.79 ns against its bound of 2.9 ns.

```
| clk_core | clk_tx | bounded | 27 | 0.43 | 0.79 | 0 |
1821 crossings, 0 failing
```

Also finished: the 1,000-event run (2,560 checks), the smoke case on the
synthesized netlist, and the bitstream. The 25 suite runs, the coverage run
and the four-state run were stopped with the run.

![placement](012-release-attempt.png)

Placement of seed 1: each receiver at its bank, each engine on its link's
side, the lanes, sums and sorter in the middle columns.

## Fix after this run (commit `d055e1f`)

- Each pass copy of the bunch counter, and the playback write enables, find
  the BCR edge from the I/O cell's sample against a register of their own,
  so the sample's route across the die ends in one gate instead of passing
  the bunch counter's gate first. The playback enables are formed from pass
  1, which with no BCR edge is exactly the coming pass 2, so the sample
  enters only their last gate.
- The register block registers every status input (link status, error
  counts, arrival figures, record count, transmitter phase) before its read
  select, so each route from a unit ends in a register.
