Release notes
=============

Release 1.0
-----------

Release 1.0 is the first image handed to the board and firmware teams. It
is made from commit ``d055e1f``, whose release run from a clean checkout
(``runs/013-release.md``) passed every stage: every clock met on the
committed seed 1 and on seeds 2 and 3, every crossing within its bound on
seed 1, every record of the 25 test runs and of the 1,000-event run equal to
the model, 97.1% line coverage, the netlist and four-state runs, and the
bitstream of seed 1. The README lists what is met and what is open, and its
known-issues list gives the reason for every open item, among them clk_core
on seed 4 (116.3 MHz) and the hold check that nextpnr does not make for
ECP5.

Function
~~~~~~~~

- Four backplane link receivers with per-line phase training, framing,
  parity and CRC checks, and alignment buffers addressed by bunch number.
- Four bank engines with the 9 x 9 seed window, the 49-tower cone and the phi
  seam, sixteen calibration and projection lanes, a sorter of the twelve
  leading jets, HT, MHT and the phi code.
- The 432-bit record on six LVDS pairs at 480 Mb/s, with the latency of
  :doc:`spec` (Latency), the same for every event and after every reset and
  relock.
- Playback and spy memories, an output spy, and a ring of records in the SDR
  SDRAM.
- An SPI register interface in its own clock domain (:doc:`interface`).

New since the first landing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

- A link arrival monitor (``LINK_ARRIVAL``) and a procedure that sets
  ``ALIGN_DELAY`` from it, and counts of off-schedule BCRs (``BCR_ERRORS``)
  and PLL lock losses (``PLL_LOSSES``).
- An adjustable SDRAM read capture (``SDRAM_CAPTURE``), moved by the PLL's
  dynamic phase adjustment, with a bring-up sweep, and a writable
  ``SDRAM_DATA`` for its test pattern.
- SDRAM output registers in the I/O cells.
- A change of ``ALIGN_DELAY`` or ``ORBIT_LENGTH`` while running no longer
  leaves the core on the old read point.
- The phi code is within one step of the rounded atan2 for every non-zero
  MHT vector.
- The sorter, the sums, the column feed, the record builder and the link
  receivers were restructured for timing, and the design is placed with a
  floorplan (:doc:`floorplan`) whose regions are checked against the
  device's clock and set/reset sharing per tile.
- Each engine's lanes take the calibration write from a registered copy, the
  bunch counter and the column feed compare against a registered copy of
  ``ORBIT_LENGTH``, which therefore takes effect one ``clk_core`` cycle after
  the write, each user of the BCR finds its edge itself, and the register
  block registers every status input before its read select, so that a
  status read shows the value of one cycle earlier.
- ``make sdram-pins`` reports the routed SDRAM pin delays of the committed
  seed.
- ``make ooc`` times every unit alone, and ``make release-long`` runs 1,000
  consecutive events at full rate.

Hand-off
~~~~~~~~

:doc:`handoff` is the starting point for the board and firmware teams.
