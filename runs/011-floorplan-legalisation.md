# Run 011: why the floorplan runs stalled, and a floorplan that places

Single-seed trials on the netlist of commit `dacd5db` (the RTL of `517a794`),
six and then three nextpnr processes side by side, each with `--threads 1`
and the committed LPF. They decided the floorplan and the placer of the
following runs.

## Cause

Two readings explain the stalls of run 010.

1. nextpnr's static placer does not look at placement regions in its
   analytic phase. Its strict legaliser draws random sites around the
   analytic position with a radius that grows by one every `10 * (radius + 1)`
   draws and rejects sites outside the cell's region. That is slow for cells
   placed far from their region, but it ends when the region has room. The
   heap placer clamps a cell's position to its region and also searches
   inside the region only. (Read in the nextpnr source of the static and heap
   placers.)
2. The regions did not have room. An ECP5 logic tile holds eight flip-flops
   that share one clock and one set/reset signal, and each slice of two
   shares one clock enable (nextpnr's ECP5 slice check). Grouped that way,
   the flip-flops of each receiver need 349 to 351 logic tiles, 85 to 89% of
   the 396 to 410 tiles of its region, although the region's flip-flop sites
   were only 70 to 73% full, because a receiver has 76 control sets. The old
   check counted sites only.

## Trials

| Trial | Placer | Floorplan | Result |
|---|---|---|---|
| A, B, C | heap (B and C without the per-cell attempt limit; C seed 2) | the `dacd5db` table with the control region moved off the engines' columns | no heap iteration finished in 18 minutes (47 s without regions); stopped |
| D | static | as A | in strict legalisation after 15 minutes; stopped |
| E | static | only the output word, transmitter, receiver and builder regions | in strict legalisation after 15 minutes; stopped, which points at the receiver regions |
| F | heap | none | placed and routed in 1,183 s: clk_core 103.03, clk_capture 129.87, clk_tx 297.00 MHz |
| G | static | wide, overlapping regions that pass the new tile check | 1,655 s: clk_core 107.23, clk_capture 168.83, clk_tx 306.09 MHz |
| H | heap | as G | 1,618 s: clk_core 106.94, clk_capture 167.25, clk_tx 309.98 MHz |
| I | static, seed 2 | as G | 1,263 s: clk_core 79.90, clk_capture 172.29, clk_tx 345.90 MHz |

Excerpts (final figures of each log):

```
G  Max frequency for clock '$glbnet$clk_capture': 168.83 MHz (PASS at 160.00 MHz)
G  Max frequency for clock    '$glbnet$clk_core': 107.23 MHz (FAIL at 120.00 MHz)
I  Max frequency for clock '$glbnet$clk_capture': 172.29 MHz (PASS at 160.00 MHz)
I  Max frequency for clock    '$glbnet$clk_core':  79.90 MHz (FAIL at 120.00 MHz)
```

## Worst paths

| Trial | Clock | Path | Cause |
|---|---|---|---|
| G, H | clk_core | `control.registers.orbit_length` to `bunch.bcn` (9.33 and 9.35 ns, 79% and 76% routing, one net 4.15 ns from (60,14) to (99,51)) | the bunch counter is in no region, and its BC compare takes `orbit_length - 1` straight from the register block |
| I | clk_core | `control.spy.word` to `control.spy.memory` (12.51 ns, one net 6.04 ns to (33,82)) | the floorplan script fixed every block RAM of a region on the free site nearest the region's centre. The 92 memories of the column feed took the middle of block RAM rows 22 to 82, the four blocks of one memory ended up as far as 54 columns apart, and the control unit's spy memory, whose region had no block RAM row, was left a site at the bottom left |
| G, I | clk_capture | the phase loop's `state_p` to `aligned_r` (5.80 to 5.92 ns) | met with 0.33 to 0.45 ns of slack |
| H | clk_capture | frame window to frame count enable (5.98 ns) | met |

With every receiver region at room, clk_capture passes on all three trials
(164 to 172 MHz against 160), where run 008 without a floorplan reached 138.6
to 154.9 MHz. The static placer matches the heap placer on clk_core and
clk_capture and beats it without regions (run 008 against trial F), so the
flow keeps the static placer.

## Fixes that followed (commits `56be589` and the next)

- `scripts/floorplan.py` counts the logic tiles that a region's flip-flops
  need after control sets and checks, as a flow from the regions to the tile
  groups of their overlaps, that all of them fit into 70% of the tiles they
  may use. It rejects the table of run 010 and a new bad-table case
  (`tests/cases/flow/floorplan/control_sets.csv`).
- The regions are wider and overlap, so that a unit stays on its side of the
  die without a tight box (`doc/floorplan.rst`).
- Only multipliers are fixed on sites. Block RAMs are bound to their region
  and placed by the placer.
- The control region reaches block RAM row 22, so its two memories have
  sites inside it.
- The bunch counter and the column feed take a registered local copy of
  `orbit_length`, so the route from the register block carries no compare
  or sum.
- Each engine's lanes take the calibration write from a registered copy of
  their own (run 008's worst clk_core path on seeds 2 and 3).
