# Run 014: reset and pass copies in their regions (trial, not adopted)

A trial after the release run, to remove the clk_core miss of seed 4 in run
013. The netlist of the release (`d055e1f`) was placed and routed on seeds 1
to 4 side by side with one change to `flow/floorplan.csv`: the bunch
counter's copies of the control, sorter and sums resets and of the sorter and
builder passes were put into the regions of the units they reset or step
(`bunch.control_reset` into `control`, and so on). In run 013 the placer had
put the control reset copy 19 rows below the control region, and seed 4's
worst path ran from it through the register block's access decode.

The rule set before the run: adopt the change only if all four seeds meet
every clock. They did not, so the floorplan of the release stays as it is.

```
| seed1 | 0 | 124.39 / 120.00 | 162.89 / 160.00 | 316.26 / 120.02 | 118.74 / 20.00 | 0 | meets |
| seed2 | 0 | 127.15 / 120.00 | 169.12 / 160.00 | 343.29 / 120.02 | 109.85 / 20.00 | 0 | meets |
| seed3 | 1 | 120.95 / 120.00 | 145.20 / 160.00 FAIL | 322.68 / 120.02 | 108.42 / 20.00 | 0 | fails |
| seed4 | 1 | 127.75 / 120.00 | 155.26 / 160.00 FAIL | 343.76 / 120.02 | 111.97 / 20.00 | 0 | fails |
```

| Clock | Run 013 | This trial | Worst paths here |
|---|---|---|---|
| clk_core | 116.3 to 124.1, seed 4 fails | 121.0 to 127.8, met on every seed | the spy memory's read data into the register block's answer (seed 1, 58% logic), a register index to the read value (seed 3, 0.07 ns of slack) |
| clk_capture | 161.2 to 176.5, met on every seed | 145.2 to 169.1, fails on seeds 3 and 4 | the frame search: the receive window's pattern match through six gates of the frame state machine into the frame count's synchronous reset (seed 3, 6.89 ns, 31% logic; seed 4, 6.44 ns) |

The clk_core change works: the control reset copy stays with the control
logic, and no seed has the access decode path any more. clk_capture, which
has nothing in the changed regions, moved by up to 31 MHz on seeds 3 and 4
with the rest of the placement. The frame search path of link 2 and link 0
has six gates in one 6.25 ns cycle and so depends on where the placer puts
them. Both fixes belong together in the next release: the reset copies in
their regions, and the frame search's match registered a cycle ahead with
the frame state machine's strobe, which needs the link testbench and the
top-level suite again.

![placement](014-reset-regions.png)

Placement of seed 1.
