# Lane, sorter and sum unit tests

These testbenches check `calib_lane`, `jet_sorter` and `ht_mht` against the
reference model, bit for bit and cycle for cycle. `gen_vectors.py` takes every
expected value from `mhtmodel.algorithm` and repeats the calibration, the
projections, the CORDIC, the quad-linear code, the central band and the sort
order in a short reference of its own, written from the specification. It
stops when the two disagree, so a slip in either shows up before any
simulation runs. The central band is compared for every row and every value
of the 5-bit register. It also checks `rtl/mem/calibration_default.hex` and
`rtl/mem/cos_sin.hex` against the model.

## Running

```
tb/unit/lanes/run.sh
LANES_SIMULATORS=netlist tb/unit/lanes/run.sh
tb/unit/lanes/mutants.py
tb/unit/lanes/timing.sh [calib_lane jet_sorter ht_mht lanes_ooc]
```

`run.sh` writes the vectors into `build/lanes/unit/vectors`, builds each
testbench with Verilator (`--binary --timing`) and with Icarus (`-g2012`), and
prints each testbench's own `N passed, M failed` line and then a total. It
exits non-zero when a run fails, does not build or prints no summary.

| Variable | Default | Effect |
|---|---|---|
| `LANES_SIMULATORS` | `verilator icarus` | Simulators to use. `netlist` synthesizes each unit with `synth_ecp5 -nodsp` and runs the testbench on the netlist with the Yosys cell models under Icarus |
| `LANES_BUILD` | `build/lanes/unit` | Build and log directory |
| `LANES_UNITS` | `calib_lane jet_sorter ht_mht` | Units to test |
| `LANES_SEED` | 1 | Seed of the random vectors |
| `LANES_RTL` | `rtl` | RTL directory, used by `mutants.py` |

## What is covered

| Unit | Vectors |
|---|---|
| `calib_lane` | Every range boundary, every column, clamps at 0 and 4,095 through host-written entries, negative projections, jets in back-to-back cycles, 300 random table writes, host writes in the same cycle as a read of the same entry (either word is accepted), closes with and without `drop` (the flag must come out with the close). Output exactly 8 cycles after the input. |
| `ht_mht` | Random events of up to 108 jets with up to nine jets in a cycle, jets at and around the threshold, a different threshold per event, saturated jets above and below the threshold, the next event's jets in the cycle after the close, CORDIC axes and diagonals, zero, `MHx = 1`, vectors at each quad-linear boundary of MHT and the `x` clamp, every vector with `\|MHx\|` and `\|MHy\|` up to 64, 2,000 random vectors of every bit length up to 19, HT at each quad-linear boundary. Full-grid result exactly 11 cycles after the close. |
| `ht_mht` central sums | Jets on both edges of the band and one row outside for bands 1, 2, 3, 7, 11, 16, 21 and 22, bands 0, 1, 22, 23, 30 and 31 on one set of jets, the central threshold above, equal to and below the HT threshold with jets at and beside both, a flagged jet inside and outside band 5 below both thresholds, between them and above both, ten band and threshold settings changed from event to event with seam jets (columns 60 to 63 and 0 to 3) that arrive after the next event's column 0, twelve pairs of events with the next event's jets in the cycle after the close, and 80 random events with random bands and thresholds. Every event of the shared stream also gets a random band and central threshold, and its column 0 arrives at a random cycle between the close two events back and the previous close. Each directed vector lies on the central sums in half of the events and on the full-grid sums in the other half, with a second vector on the other sums, so both paths see every vector. Central result exactly 12 cycles after the close, one cycle after the full-grid result, with the same tag. |
| Drop closes (`jet_sorter` and `ht_mht`) | Seven events of the shared stream end in a close with `drop` set. They hold 0 to 108 jets over up to 14 BCs, with flagged jets of E' 4,095 and 100 in central band 5, so that their sums saturate. The normal event after a drop starts in the drop close's own BC, in the BC after it or later, or has no jets. One drop follows a normal close by two BCs, and two drops follow each other. A drop must give no `done` or `central_done`, the outputs must keep the previous result, and the next result must be that of its own jets only. |
| `jet_sorter` | Events of 0 to 140 jets, 108 jets in twelve BCs and as fast as the lanes allow (nine per BC), equal energies, the close in the BC of the last jets, seven to nine jets before the close in its BC with nine jets of the next event in the BC after, the next event's jets in the close's BC, passes 0 to 2 for jets and closes, a jet count above 127. Then 18 directed events built in the testbench, each checked against a sort of its own jets: back-to-back events with nine jets per BC in the last columns of one and the first columns of the next (close in pass 1 after pass 0 jets, close in pass 2 after pass 1 jets, and the next event starting in the close's BC), equal energies across lanes and BCs with the tie across the twelfth place and same-row jets arriving in reverse column order, jets of E' 0 at row 0 and column 0 ahead of the empty entries, 27 jets in three full BCs with the strongest in the last, 13 jets with the weakest last or a tie at the twelfth place, and empty events after a full one, in a row and before an event that starts in the close's BC. Result after the close and by pass 0 of the fourth BC after the close's BC. |

A vector line holds thirteen decimal fields, the operation first and the cycle
second. For the sums, column 0 carries the tag, the HT threshold, the band and
the central threshold, each jet carries its row and column, and each result
carries the full-grid codes, the tag and the central codes. A close carries
its tag, the HT threshold (lane and sums) and its `drop` bit, in the field
after the threshold (the sorter vectors have no threshold there).

The `ht_mht` testbench also fails when `done` or `central_done` pulses in any
other cycle (with its own message in the cycle that a drop close would give),
when an output changes between two of its results, or when it
takes the band or a threshold from a column other than column 0. The columns
between two column 0s carry the HT threshold 4,095 and, in alternate cycles,
band 0 with a central threshold of 4,095 or band 31 with a central threshold
of 0.
The `jet_sorter` testbench fails when `leading`, `jet_count` or `tag` change
in a cycle without `done`, or when a result comes before its close.
`gen_vectors.py` stops when the central vectors miss one of the cases listed
above, and prints what they cover, for example the seam jets that the next
event's band or threshold would judge differently. Jets follow the lane contract: at most one jet per lane and three per
engine in a BC, nine per BC in all, and the jets of two events never share a BC.
Closes are at least two BCs apart. The directed sorter events keep to the same
rules and stop the testbench when a line breaks them, so more than nine jets in
one BC is not tested, as the specification rules it out.

The lane instantiates its five MULT18X18D blocks with the input and output
registers enabled, so every testbench that contains a lane, the netlist run
included, also compiles `sim/primitives/MULT18X18D.sv`. The lane latency is
therefore 8 cycles for jets and closes alike. Because the engines send jets in
pass 1 and closes in pass 2, the lanes deliver them in pass 0 and pass 1.

## Planted bugs

`mutants.py` copies `rtl` into `build/lanes/mutants`, plants one bug per copy
(a range boundary, the clamp limit, a projection shift, the odd square bit,
a missing multiplier output register, the threshold comparison, the
central threshold comparison, one copy of the band's upper edge for both
events in flight, the CORDIC floor correction, the MHT rounding, the tie order, the count saturation,
the event boundary after the close's own BC, the clearing of the sorter cells at
the boundary, the order of the entries a cell passes down, the sorter's
outputs loaded at a drop boundary and a result of the sums for a drop close)
and runs the unit's testbench on it. Every planted bug must make the
testbench fail. The sorter's load at a drop is caught only by the check that
the outputs hold without `done`.

## Timing

`timing.sh` synthesizes each unit alone and `lanes_ooc.sv` (sixteen lanes
feeding the sorter and the sums), places them out of context with the static
placer for `clk_core` at 160 MHz, and prints the maximum frequency and the
cell counts for every seed in `SEEDS` (default `1 2`), two at a time.

The multiplier blocks are timed by nextpnr from and to their internal
registers (setup on `A` and `B` against `CLK0`, clock to `P`), which the SDF
written with `--sdf` shows. The path inside a block, from its input to its
output register, is not a netlist path and is not timed.

Results with the seeds 1 and 2 (`clk_core` at 160 MHz, LUT4 and CCU2C count
as TRELLIS_COMB):

| Unit | Before | After |
|---|---|---|
| `calib_lane` | 166.1 and 168.8 MHz, 205 COMB, 431 FF, 1 EBR, 5 MULT | 190.0 and 194.9 MHz, 283 COMB, 517 FF, 1 EBR, 5 MULT |
| `ht_mht` | 148.2 and 154.4 MHz, 3,124 COMB, 2,181 FF, 1 MULT | 169.7 and 175.4 MHz, 5,053 COMB, 2,468 FF, 1 MULT |
| `jet_sorter` | 131.0 and 139.4 MHz, 5,072 COMB, 1,882 FF | 175.7 and 174.2 MHz, 4,013 COMB, 2,525 FF |
| `lanes_ooc` | 119.3 and 114.3 MHz, 11,442 COMB, 8,894 FF, 16 EBR, 81 MULT | not yet run with both the new sorter and the new sums |

The sums carry v = w - 1 beside w in the CORDIC, so that no floor correction
enters the carry chains, give each chain its own copy of the direction and run
the magnitude rotation 20 bits wide. Their worst paths are CORDIC stages of
two steps, at 5.7 to 5.9 ns.

The old sorter merged three picks per cycle into its list in one step and
compared the next picks with every entry that could land in each place, so
its worst path ran from a pick through a compare and five LUT levels, mostly
routing. The sorter now numbers the jets of a BC in lane order, sends them
as three groups of three, orders each group and merges it into a chain of
four cells of three entries. A cell keeps the first three of its own entries
and the group and passes the rest to the next cell one cycle later. Every
compare is a subtraction on the carry chain, and every merged entry is two
LUT levels after it, because the compare bits on one diagonal of a cell form
a thermometer code. The last cell sends the event with pass 2 of the third BC
after the close's BC, one cycle before the record builder takes it. Its worst
paths are now a cell merge and the group order (about 5.7 ns, of which 3.7 ns
is routing).
