Hand-off to the board and firmware teams
========================================

This is what you need to lay out the board, load the image and bring it up.
It points into the other documents rather than repeating them. The image is
release 1.0, commit ``d055e1f``; its release run is ``runs/013-release.md``,
and the README's status and known issues say what it meets and what not.

Pins and banks
--------------

Every port has one pin, bank and I/O type in :doc:`pinout`, generated from
``constraints/pin_table.csv``, which is the one source of the pin plan. The
banks need these supplies:

====  ======  ======  ==========================================
Bank  Side    VCCIO   Interfaces
====  ======  ======  ==========================================
0     top     3.3 V   SDRAM, SPI, reset and status
1     top     3.3 V   SDRAM, SPI, reset and status
2     right   2.5 V   Bunch clock, backplane link 2, output link
3     right   2.5 V   Backplane links 2 and 3
6     left    2.5 V   Backplane link 1
7     left    2.5 V   Bunch counter reset, backplane link 0
8     bottom  any     unused
====  ======  ======  ==========================================

The bunch clock and ``bcr`` are LVDS inputs with the on-die 100 ohm
termination set in the LPF (``DIFFRESISTOR``). Its effect in bank 7 has not
been measured, so leave room for an external resistor on ``bcr``. The output link's pairs
are true LVDS outputs in bank 2 and need the usual 100 ohm termination at the
receiver. The bitstream sets the VCCIO of every used bank, the input-only banks 3, 6
and 7 included, as :doc:`pinout` (Bank supplies) describes.

Clocks and resets
-----------------

Every clock except ``spi_sck`` comes from one PLL fed by ``bunch_clk`` on its
dedicated input. :doc:`clocking` gives the PLL settings, the clocks, every
clock crossing with its routed bound, the transmitter phase correction and
the reset of each domain. A loss of the bunch clock resets the core and the
transmitter until the PLL locks again and the next BCR arrives.

Floorplan
---------

:doc:`floorplan` gives the placement regions, the reason for each and the
placement of the released seed. The regions are part of the image: they are
applied by ``flow/pnr.sh`` on every place and route.

External timing
---------------

:doc:`timing_budget` gives the budget of every external interface. The board
must meet the figures marked assumed there, in particular:

- the skew between the lines of one backplane link (the alignment rule),
- the ``bcr`` arrival window against ``bunch_clk``,
- the SDRAM trace delays, which the read capture setting then absorbs,
- the output link's pair-to-pair skew at the receiver.

Rebuilding the bitstream
------------------------

The bitstream is not kept in the repository. From the release commit
``d055e1f``, run

::

   make bitstream COMMITTED_SEED=1 SEEDS=1

The release run's bitstream of seed 1 had 1,395,753 bytes with a SHA-256
beginning ``026d9c1dbd9ccd8c``. This command, run from another clean clone of
``d055e1f`` on the same machine and tools, gave the same bitstream byte for
byte.

with the tool versions of the release run:

==================  ==========================================
Tool                Version
==================  ==========================================
Yosys               0.69+post with ``read_slang``
nextpnr-ecp5        0.11.1
ecppack (Trellis)   1.4-12-ge821bcb
Verilator           5.046
Icarus Verilog      13.0
Python              3.11
==================  ==========================================

``make synth`` runs ``flow/synth.tcl``, ``flow/pnr.sh`` places and routes with
nextpnr's static placer and the floorplan on the seed given, and ``ecppack`` packs
``build/pnr/seed1/mht_top.config`` into ``build/pnr/mht_top.bit``.

Bring-up
--------

The register map and the procedures are in :doc:`interface`. Bring the board
up in this order:

#. Apply ``bunch_clk`` and release ``board_rst_n``. Read ``STATUS`` until bit
   0 (PLL locked) is set. ``ID`` answers even before that.
#. Write ``ORBIT_LENGTH`` and start sending BCRs. ``RUN_STATUS.running`` rises
   after the first BCR, and ``BCR_ERRORS`` must stay at 0.
#. Start the four links. Each ``LINK_STATUS.locked`` rises once its link has
   trained, which takes about 130 us of traffic.
#. Set ``ALIGN_DELAY`` from the link arrival monitor by the procedure in
   :doc:`interface` (Procedures).
#. Find the SDRAM read capture setting by the sweep in :doc:`interface`
   (Procedures), write it into ``SDRAM_CAPTURE``, and enable the recorder.
#. Check ``TX_PHASE`` bit 0, then set ``CONTROL.output_enable``.

After any relock, check ``PLL_LOSSES`` and repeat from step 2. The capture
setting and ``ALIGN_DELAY`` are registers and keep their values.

The downstream receiver
-----------------------

The output link is specified in :doc:`spec` (Output link and Record). The
receiver must

- delay the forwarded 240 MHz clock by a quarter period (1.04 ns) and sample
  each pair on both edges,
- find the word boundary from the idle word, and a record from the start word
  on every pair in the BC before it,
- take the record bits in the order of the specification's record map and
  check the CRC-16 over bits 0 to 415,
- expect the first record bit at the latency that the specification's Latency
  section gives, the same for every event.

Known issues
------------

The README keeps the one list of known issues, each with its reason. Read it
before you rely on a figure in this document.
