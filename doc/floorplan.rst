Floorplan
=========

The design is placed into regions that follow the pin plan. The backplane
links enter on the left and right sides, the output link leaves from bank 2 on
the upper right, and the SDRAM and SPI pins are on the top side
(:doc:`pinout`). Each bank engine works on the rows of one link, so the die
splits into four quadrants, one per link and engine, with the shared units in
the middle columns between them.

The regions are listed in ``flow/floorplan.csv``. ``flow/pnr.sh`` passes
``flow/floorplan.py`` to nextpnr with ``--pre-place``, and that script
constrains every cell whose hierarchical name matches a region's pattern with
``ctx.createRectangularRegion`` and ``ctx.constrainCellToRegion``. The LPF
cannot carry regions, because nextpnr-ecp5 reads none from it.

Regions
-------

Coordinates are tile columns (x, 0 at the left) and rows (y, 0 at the top),
both ends included. The last column is the logic tiles that the region's
flip-flops need at least, once they are grouped as the device requires (see
Sizing), against the logic tiles of the region. The figures come from
``scripts/floorplan.py`` on the netlist of the release 1.1 run.

==============  ===================  ==========================================  ==========
Region          Tiles                Cells                                       FF tiles
==============  ===================  ==========================================  ==========
receiver0       X2..22, Y2..48       link 0 receiver and capture reset (bank 7)  349 / 903
receiver1       X2..22, Y46..93      link 1 receiver and capture reset (bank 6)  349 / 924
receiver2       X104..124, Y2..48    link 2 receiver and capture reset (bank 2)  349 / 903
receiver3       X104..124, Y46..93   link 3 receiver and capture reset (bank 3)  353 / 924
engine0         X2..50, Y2..50       bank engine 0, over receiver 0              856 / 2205
engine1         X2..50, Y44..93      bank engine 1, over receiver 1              865 / 2254
engine2         X76..124, Y2..50     bank engine 2, over receiver 2              864 / 2205
engine3         X76..124, Y44..93    bank engine 3, over receiver 3              856 / 2254
lanes0          X30..62, Y10..50     the four lanes of engine 0 and their        164 / 1221
                                     calibration write copy
lanes1          X30..62, Y44..85     the same for engine 1                       160 / 1254
lanes2          X64..96, Y10..50     the same for engine 2                       160 / 1221
lanes3          X64..96, Y44..85     the same for engine 3                       159 / 1254
multipliers0-3  multiplier rows      each engine's 20 lane multipliers, fixed
                Y10..34 and Y58      on the multiplier sites nearest its lanes
sums            X40..86, Y12..58     HT, MHT and phi, full grid and central,     400 / 2021
                                     between the upper lanes
sorter          X40..86, Y50..85     the sorter, between the lower lanes         308 / 1551
feed            X30..96, Y10..93     the column feed, over the middle columns    282 / 5159
builder         X96..124, Y8..50     the record builder, toward bank 2           126 / 1131
transmitter     X114..124, Y10..45   the output link logic, beside its pins      9 / 363
output_word     X121..124, Y14..41   the 27 falling-edge word registers          4 / 104
control         X30..96, Y2..23      registers, SPI, SDRAM controller and spy    320 / 1340
                                     memory, under banks 0 and 1, down to block
                                     RAM row 22
==============  ===================  ==========================================  ==========

The bunch counter's copies of the core reset for the control unit, the
sorter and the sums are placed in the regions of those units, so that each
reset reaches its unit from nearby. The other 436 cells in no region, among
them the bunch counter with its pass copies, are left to the placer. A pass
copy takes the BCR from its pin on the left side in one cycle, and a copy
held in a region on the right side of the die missed clk_core on that route
(``runs/017-closure-fixes.md``), so the placer puts each pass copy between
the pin and its loads.

Why
---

The receivers sit beside their banks, so that the 25 lines of a link and the
phase loop that steers their input delays stay together. Without regions
(run 008) a receiver's phase loop and capture reset spread across the die and
clk_capture reached 138.6 to 154.9 MHz. With them every trial and run since
has met 160 MHz (``runs/011-floorplan-legalisation.md``).

Each engine sits on the side of the receiver that carries its rows. Engines 0
and 1 and engines 2 and 3 are halo neighbours on the same side of the die and
are placed one above the other. Engines 1 and 2 are halo neighbours too, but
the pin plan puts their links on opposite sides, so their halo rows cross the
middle columns. The lanes of each engine sit on its inner side, and the sums
and the sorter between the lanes of the upper and lower engines, where every
lane's jets arrive within half a die.

The record builder and the transmitter lie toward the output link's pins in
bank 2. The 27 falling-edge registers that take the output word from
``clk_core`` (``transmitter.word_half``, ``pass_half`` and ``start_half``)
have a region of their own beside the pins, because the half-period crossing
into them and the ``clk_tx`` path out of them depend on that distance. On
release seed 1 of commit ``ee77dec``, where the placer chose their place, one
bit crossed in 3.20 ns against its bound of 2.9 ns.

The register block, the SPI slave, the SDRAM controller and the output spy
sit under the top banks that hold the SDRAM and SPI pins, and reach down to
block RAM row 22 so that their two memories have sites inside the region.
The column feed gets the whole middle, because it reads all four receivers
and feeds all four engines.

The SDRAM read data are the one place where single registers are fixed.
``flow/pad_registers.csv`` names the ``clk_read`` capture register, the two
``clk_core`` registers that take its output on the rising and the falling
edge, and the hold register behind the falling one. The pre-place script
follows each register's data input back to its pad and fixes it in the
logic tile nearest that pad, capture registers first, and gives each tile
one clock and set/reset only. Every capture register then lies in row 2
straight below its pad, whatever the seed. Left to the placer inside the
control region, whose left edge is column 30 while data bits 0 to 11 enter
at columns 6 to 20, the capture registers ended up 40 and more columns from
some pads, and the spread of the 16 bits went from 1.77 ns in release 1.1
to 2.38 ns in release 1.2 (:doc:`timing_budget`, SDRAM). The sample and hold
registers are fixed too, because the crossing into ``clk_core`` allows
2.0 ns and the falling-edge register passes its word on half a period later.

Sizing
------

An ECP5 logic tile holds eight flip-flops that share one clock and one
set/reset signal, and each slice of two flip-flops shares one clock enable.
A region can therefore be full long before its flip-flop sites are: a
receiver has 76 such control sets, and the first floorplan gave each
receiver 396 to 410 tiles, of which its flip-flops needed 85 to 89% although
its sites were only 70% full. Both of nextpnr's placers then searched without
end in strict legalisation (``runs/010-release-attempts.md``,
``runs/011-floorplan-legalisation.md``). nextpnr's static placer also ignores
regions in its analytic phase and only rejects sites outside a region when it
legalises, so a region must leave room near where the cells would go anyway.

The regions are therefore wide and overlap: they keep each unit on its side
of the die rather than in a tight box. ``scripts/floorplan.py`` checks, on
the synthesized netlist and again inside nextpnr:

- that each region's LUT and flip-flop sites are filled to 75% at most, on
  the packed cells inside nextpnr;
- that the flip-flop tiles of every region, after control sets, fit into 70%
  of the tiles that the region may use, and that all regions fit at once,
  each tile shared between overlapping regions (a maximum flow from the
  regions to the groups of tiles that the same regions cover);
- that every pattern matches a cell and that every region has sites of each
  kind that its cells need.

Multipliers are fixed on the sites of their region nearest its centre, which
puts each engine's lane multipliers in the rows beside its lanes. Block RAMs
are only bound to their region, because fixed by distance to the centre the
four blocks of one memory were scattered over the region (run 011).

Placement
---------

The picture is seed 1 of the release 1.6 run (``runs/038-release.md``), drawn by
``scripts/placement_png.py`` from its ``placed.json``.

.. image:: floorplan.png
