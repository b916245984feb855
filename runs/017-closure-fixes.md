# Run 017: the closure fixes of run 016

`make -k -j8 timing crossings picture` from a clean clone of commit
`a53c76a`, with every fix that run 016 and the release 1.0 records called
for: the output spy's shifted buffer, the register block's decode ahead of
the commit and its two-cycle read select, the link frame search's early
pattern match, the phase loop's compare one stage ahead of the frame select,
and the bunch counter's reset and pass copies in the regions of the units
they feed. Seeds 1 to 4 side by side, about 35 minutes. This is the first run
whose summary reads hold from the log of a nextpnr that checks it.

```
| Seed | Exit | clk_core (MHz) | clk_capture (MHz) | clk_tx (MHz) | spi_sck (MHz) | Hold | Result |
|---|---|---|---|---|---|---|---|
| seed1 | 0 | 123.18 / 120.00 | 190.11 / 160.00 | 350.14 / 120.02 | 116.88 / 20.00 | checked, 0 violations | meets |
| seed2 | 0 | 131.70 / 120.00 | 178.83 / 160.00 | 364.83 / 120.02 | 128.97 / 20.00 | checked, 0 violations | meets |
| seed3 | 1 | 119.62 / 120.00 FAIL | 182.08 / 160.00 | 362.32 / 120.02 | 118.12 / 20.00 | checked, 0 violations | fails |
| seed4 | 0 | 126.34 / 120.00 | 187.76 / 160.00 | 364.56 / 120.02 | 124.53 / 20.00 | checked, 0 violations | meets |

1821 crossings, 0 failing
```

| Clock | Run 016 | This run |
|---|---|---|
| clk_core | 119.5 to 124.2 MHz, seed 1 fails | 119.6 to 131.7 MHz, seed 3 fails by 0.03 ns |
| clk_capture | 164.0 to 185.7 MHz, the phase loop select at 0.15 ns of slack on seed 4 | 178.8 to 190.1 MHz |

The register block, the output spy and the phase loop no longer appear among
the worst paths. clk_capture gained 4 to 24 MHz on the four seeds.

| Seed | Clock | Worst path | Delay | Slack |
|---|---|---|---|---|
| 1 | clk_core | `bunch.pass_copy` to `feed.event_bits` set/reset | 8.12 ns, 83% routing | 0.21 ns |
| 2 | clk_core | engine 3's `input_info` to engine 1's `column_last` | 7.59 ns | 0.74 ns |
| 3 | clk_core | `bcr` input cell to `bunch.pass_copy` set/reset | 8.36 ns, 86% routing | -0.03 ns |
| 4 | clk_core | `bcr` input cell to `bunch.pass_copy` set/reset | 7.92 ns, 86% routing | 0.42 ns |

The cause is the new placement of the pass copies. The BCR pin is on the
left side, and each pass copy finds the BCR edge from the input cell's sample
in one gate into its own set/reset. The floorplan now held the builder's and
the sorter's pass copies in their regions, the builder's on the right side of
the die, so the sample crossed the die within one cycle. In release 1.0 the
pass copies were free and the placer put them between the pin and their
loads. The reset copies have no such input, since they only follow the
synchronized core reset.

The fix in the next run: the pass copies are free again, and only the reset
copies stay in their units' regions.

![placement](017-closure-fixes.png)

Placement of seed 1.
