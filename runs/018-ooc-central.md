# Run 018: out-of-context timing with the central sums

`make ooc` in the working checkout, seeds 1 and 2 side by side for each unit,
against a third above the unit's clock as in run 009. Every unit was timed on
the RTL of commit `a53c76a`, which holds the central HT and MHT, the register
block's decode ahead of the commit, the early frame match and the split phase
select. The RTL is unchanged from there to the release 1.1 commit. The lanes
block was timed again at `958e6d2` with its new wrapper ports and the
multiplier regions (below).

```
| Unit | Clock | Target (MHz) | Seed | Achieved (MHz) | Verdict |
|---|---|---|---|---|---|
| bank_engine | clk_core | 160 | 1 | 186.9 | meets |
| bank_engine | clk_core | 160 | 2 | 184.4 | meets |
| calib_lane | clk_core | 160 | 1 | 190.0 | meets |
| calib_lane | clk_core | 160 | 2 | 194.9 | meets |
| jet_sorter | clk_core | 160 | 1 | 175.7 | meets |
| jet_sorter | clk_core | 160 | 2 | 174.2 | meets |
| ht_mht | clk_core | 160 | 1 | 172.9 | meets |
| ht_mht | clk_core | 160 | 2 | 170.8 | meets |
| lanes | clk_core | 160 | 1 | 168.7 | meets |
| lanes | clk_core | 160 | 2 | 163.7 | meets |
| column_feed | clk_core | 160 | 1 | 176.5 | meets |
| column_feed | clk_core | 160 | 2 | 172.3 | meets |
| record_builder | clk_core | 160 | 1 | 191.0 | meets |
| record_builder | clk_core | 160 | 2 | 194.7 | meets |
| sdram_recorder | clk_core | 160 | 1 | 201.9 | meets |
| sdram_recorder | clk_core | 160 | 2 | 185.5 | meets |
| register_block | clk_core | 160 | 1 | 192.4 | meets |
| register_block | clk_core | 160 | 2 | 192.6 | meets |
| link_rx | clk_capture | 213 | 1 | 238.3 | meets |
| link_rx | clk_capture | 213 | 2 | 244.7 | meets |
| link_rx | clk_core | 160 | 1 | 258.9 | meets |
| link_rx | clk_core | 160 | 2 | 252.0 | meets |

ooc_summary: 22 runs, 0 failures
```

## The sums unit

| Version | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| Release 1.0 (run 015) | 161.6 | 173.3 | the magnitudes through five LUT levels into the normalization's shift select |
| Central start values muxed into the rotation start registers (`49522bd`) | 163.5 | 158.5 | the accumulator's carry chain, the sign's fan-out and two LUT levels into the start registers |
| Central sums handed to the full-grid accumulators (`9a6383d`, first try) | 172.3 | 158.8 | the start registers' 1.4 ns route into the MHT rotation's first stage |
| The same with a copy of the start values for the MHT rotation | 172.9 | 170.8 | seed 1: two steps of the MHT rotation in one stage (5.79 ns); seed 2: the central threshold compare through two LUT levels into the central keep flag (5.86 ns) |

The central vector shares the full-grid rotations, one cycle behind, so no
second rotation was needed. A mux of held central start values in front of
the start registers cost a LUT level on the path from the accumulators'
carry chains, whose sign bit already drives 61 loads. The central
accumulators now hand their sums to the full-grid accumulators at the close
instead, and the full-grid start logic takes them one cycle later with no
added level. This needs the adder tree to be empty in the cycle after the
close, which holds because a jet never arrives in the cycle of a close (the
engines send jets in pass 1 and the close in pass 2, and the lanes delay
both alike). The unit stops the simulation with an error if one does.

The normalization's pair ORs now read both magnitudes directly, one LUT level
less than release 1.0 on that unit's worst path.

## The register block and the lanes block

The register block went from 167.0 and 164.8 MHz (with the two new
registers, before the decode change) to 192.4 and 192.6 MHz. Its worst path
is now the calibration shadow block RAM into its first register, with no
logic.

The lanes block (16 lanes, the sorter and the sums) reached only 153.3 and
151.7 MHz, and 151.2 and 150.3 MHz once its wrapper brought out the central
outputs. Its worst paths were a calibration lane's register with 3.38 ns of
routing into its own adder, and the MHT rotation with 4.2 ns of routing in
one stage. Neither is central logic. The block holds 80 of the device's 81
multipliers, and out of context the placer was free to spread them and the
lanes' logic over the die, while the full device fixes them on the sites
beside each engine's lanes. The lanes block now takes the four multiplier
regions of `flow/floorplan.csv` (`regions` column of `flow/ooc/units.csv`),
and reaches 168.7 and 163.7 MHz, with the sorter's merge as the worst path on
both seeds.

Out of context, a unit's inputs are unconstrained, so paths from its ports
are not timed here.
