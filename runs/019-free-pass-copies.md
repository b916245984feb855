# Run 019: pass copies free again

`make -k -j8 timing crossings picture` from a clean clone of commit
`958e6d2`, the design of run 017 with the bunch counter's pass copies free
again and only its reset copies in their units' regions. Seeds 1 to 4 side by
side, about 45 minutes while the out-of-context runs and CI shared the
machine.

```
| Seed | Exit | clk_core (MHz) | clk_capture (MHz) | clk_tx (MHz) | spi_sck (MHz) | Hold | Result |
|---|---|---|---|---|---|---|---|
| seed1 | 0 | 127.00 / 120.00 | 184.47 / 160.00 | 342.58 / 120.02 | 128.14 / 20.00 | checked, 0 violations | meets |
| seed2 | 1 | 116.70 / 120.00 FAIL | 184.60 / 160.00 | 316.76 / 120.02 | 117.36 / 20.00 | checked, 0 violations | fails |
| seed3 | 1 | 114.59 / 120.00 FAIL | 188.75 / 160.00 | 361.14 / 120.02 | 125.82 / 20.00 | checked, 0 violations | fails |
| seed4 | 0 | 121.37 / 120.00 | 186.46 / 160.00 | 354.86 / 120.02 | 118.57 / 20.00 | checked, 0 violations | meets |
```

| Seed | Clock | Worst path | Delay | Slack |
|---|---|---|---|---|
| 1 | clk_core | `control.registers.input_spy_target` to `control.access_bad_address` set/reset | 7.87 ns | 0.46 ns |
| 2 | clk_core | `bcr` input cell through `bunch.bcr_rise` to engine 2's pass copy set/reset | 8.57 ns, 87% routing (4.53 and 2.67 ns) | -0.24 ns |
| 3 | clk_core | engine 3's `input_info` through its column decode to engine 1's `column_stored` | 8.73 ns, 4.07 ns in one route | -0.39 ns |
| 4 | clk_core | a pass copy to `feed.event_bits` set/reset | 8.24 ns, 83% routing | 0.09 ns |

Both failures come from registers that synthesis merged across units that
were meant to have copies of their own, so that a path which should stay in
one place crossed the die:

- The four engines register the same column information at their entry, and
  they share their halo rows. Synthesis kept one entry register for all four
  (in engine 3 on this netlist) and one register per tower row, so engine 1's
  column decode started in engine 3. The entry block of the bank engine now
  carries the keep attribute. On the next netlist every engine has its own 16
  entry information registers and its 120 or 152 row registers.
- Engine 2's pass copy shared the main counter's BCR edge register and edge
  detect, so the BCR sample went first to the main counter's gate and from
  there across the die. The main counter's registers now carry the keep
  attribute too, and every copy detects the edge beside itself.

Run 017's failure, from the BCR to the builder's pass copy held in the
builder region, is gone, but the BCR route to the right side of the die
stays long for the copies of engines 2 and 3 and of the builder, so it stays
among the paths to watch.

![placement](019-free-pass-copies.png)

Placement of seed 1.
