Hand-off to the board and firmware teams
========================================

This is what you need to lay out the board, load the image and bring it up.
It points into the other documents rather than repeating them. The image is
release 1.6, commit ``1ee38e3``. Its release run is ``runs/038-release.md``,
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
8     bottom  3.3 V   Configuration flash
====  ======  ======  ==========================================

The bunch clock and ``bcr`` are LVDS inputs with the on-die 100 ohm
termination set in the LPF (``DIFFRESISTOR``). Its effect in bank 7 has not
been measured, so leave room for an external resistor on ``bcr``. The output link's pairs
are true LVDS outputs in bank 2 and need the usual 100 ohm termination at the
receiver. The bitstream sets the VCCIO of every used bank, the input-only banks 3, 6
and 7 included, as :doc:`pinout` (Bank supplies) describes.

Configuration
-------------

The device loads its image at power-up in master SPI mode from a 3.3 V serial
NOR flash on the configuration pins of bank 8, with single-bit fast read. Bank 8
runs at 3.3 V, the supply of the flash. :doc:`pinout` (Configuration interface)
lists every pin the board must wire or strap: the flash chip select CSSPIN on
R2, D0/MOSI on W2, D1/MISO on V2, CCLK, PROGRAMN, INITN, DONE, CFG_0 to CFG_2
and the JTAG pins, each with its ball, direction, strap or pull-up and source.
The balls of the dedicated pins and all straps and pull-ups are marked assumed
there, so you must check them against Lattice's ECP5U-85 pinout file and the
ECP5 and ECP5-5G sysCONFIG Usage Guide before layout.

The image drives the flash chip select (``flash_cs_n``) high as soon as it
runs, because the default pull-down of an unused pin would pull it below the
flash's input high level against the board pull-up. The board pull-up holds it
high only during power-up and configuration. The flash's WP# and HOLD# need
their own pull-ups, and the ten unused bank 8 pins stay unconnected.

Flash and boot settings
-----------------------

The flash must hold the compressed image, which takes 1,448,127 bytes (about
11.6 Mbit) in release 1.6 and is written to the flash as the ``.bit`` file is,
from address 0. A
16 Mbit flash holds it, and 32 Mbit leaves room for an uncompressed image of
the 85k device (13,294 frames of 1,136 bits, about 15.1 Mbit, plus the block
RAM contents). The flash must read with opcode 0Bh at 62 MHz or more with one
dummy byte, as common 3.3 V serial NOR flashes do at 104 MHz or more (assumed).
You can write the flash through the FPGA's JTAG port with a programmer that
supports ECP5 background SPI flash programming, or with a flash programmer on a
header while PROGRAMN is held low, so that the FPGA keeps its bank 8 pins
released (assumed, because the ECP5 and ECP5-5G sysCONFIG Usage Guide was not
on hand).

The pack command writes the boot settings into the bitstream from
``flow/boot.env``: fast read, a 62.0 MHz master clock and compression.
:doc:`spec` (Configuration and identification) argues the clock. The release
1.6 image loads in 0.187 s at 62.0 MHz, one bit per clock, under the 0.5 s
that the specification allows.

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
- the SDRAM read capture figures marked assumed (board skew between data
  lines, input buffer and ``clk_read`` skew, jitter and drift after bring-up),
- the output link's pair-to-pair skew at the receiver.

In release 1.6 the SDRAM read data take 0.62 to 0.83 ns from pad to capture
register on the seeds of the release run, a spread of at most 0.21 ns against
the budget's largest spread of 2.7 ns, which leaves 2.84 ns on each side of the
capture setting where 1.59 ns is needed. The capture registers are fixed
beside their pads (:doc:`floorplan`), so a rebuild places them the same way.

Release image
-------------

The bitstream is not kept in the repository. Release 1.6 is built from commit
``1ee38e3``:

================  ==========================================================
Property          Value
================  ==========================================================
USERCODE          0x01061a2f (release 1.6, tree digest 0x1a2f, bit 31 clear)
``VERSION``       0x00000106
``ID``            0x544D4801
Size              1,448,127 bytes, compressed
SHA-256           begins ``d23d509f9ba79dca``
Boot settings     fast read (0Bh), master clock 62.0 MHz, compression on
================  ==========================================================

``scripts/check_bitstream.py`` read these boot settings and the USERCODE back
from the release bitstream in the release run. To build it again, run this
from a clean clone of ``1ee38e3`` or of any later commit that gives the same
USERCODE:

::

   make bitstream COMMITTED_SEED=1 SEEDS=1

This command, run from a clean clone of ``51a9141``, whose build inputs
equal those of ``1ee38e3``, gave the release bitstream byte for byte on the
same machine and tools. The tool versions of the release run are:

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

The USERCODE does not hold the tool versions, so other tools can give another
bitstream with the same USERCODE.

``make synth`` runs ``flow/synth.tcl``, ``flow/pnr.sh`` places and routes with
nextpnr's static placer and the floorplan on the seed given, and ``flow/pack.sh`` packs
``build/pnr/seed1/mht_top.config`` into ``build/pnr/mht_top.bit`` with the boot settings.

Registers you set
-----------------

The register map and the procedures are in :doc:`interface`. These are the
registers that the firmware sets for a run. Each keeps its value over a core
reset and returns to its reset value only on a board reset.

==========  ======================  =========  ==================================================
Address     Register                Reset      Set it to
==========  ======================  =========  ==================================================
0x000010    ``CONTROL``             0x12       Recorder and output enable, playback and spy as the run needs
0x000012    ``ORBIT_LENGTH``        3564       BCs per orbit of the machine, with ``ORBIT_LENGTH mod 128`` 0 or at least ``ALIGN_DELAY``
0x000013    ``ALIGN_DELAY``         10         The value from the link arrival procedure, 7 to 48
0x000014    ``SEED_THRESHOLD``      4          Seed threshold of the trigger menu, GeV
0x000015    ``HT_THRESHOLD``        30         Jet threshold of the full-grid HT and MHT, GeV
0x00001A    ``CENTRAL_BAND``        22         Half-width of the central band in rows, 1 to 22
0x00001B    ``CENTRAL_THRESHOLD``   30         Jet threshold of the central HT and MHT, GeV
0x000044    ``SDRAM_CAPTURE``       0x108      The setting from the SDRAM read capture sweep
0x001000    ``CALIBRATION``         default    The calibration table of the menu, if it is not the default
==========  ======================  =========  ==================================================

A jet is central when its seed row ``r`` satisfies
``22 - CENTRAL_BAND <= r <= 21 + CENTRAL_BAND``, so band 1 holds rows 21 and
22 and band 22 the whole grid. With the reset values the central fields equal
the full-grid fields. The four threshold and band registers are sampled when
column 0 of an event enters the engines, so a write takes effect from the
first event that starts after its acknowledge, and no event mixes old and new
values.

Bring-up
--------

Bring the board up in this order:

#. Read the device's IDCODE (0x41113043 for the LFE5U-85F, from the Project
   Trellis database) and the USERCODE over JTAG. The USERCODE must be the
   release's value given under Release image above. ``python3 flow/usercode.py
   --find <USERCODE>`` lists the commits whose build inputs give it, and a set
   bit 31 marks an image built from uncommitted inputs.
#. Release ``board_rst_n`` and read ``VERSION`` over SPI before any other
   register. It answers without the bunch clock and the PLL, and must read
   0x00000106 for release 1.6. Releases 1.0 and 1.1 answer BAD_ADDRESS there,
   and their records differ in bits 47 to 70.
#. Apply ``bunch_clk`` and read ``STATUS`` until bit 0 (PLL locked) is set.
#. Write ``ORBIT_LENGTH`` and start sending BCRs. ``RUN_STATUS.running`` rises
   after the first BCR, and ``BCR_ERRORS`` must stay at 0.
#. Start the four links. Each ``LINK_STATUS.locked`` rises once its link has
   trained, which takes about 130 us of traffic. Start the links after the
   BCRs. Before the board's first BCR a link must be silent or count on the
   orbit of the BCRs, because an entry counted otherwise can set the column
   index, and every link is then zeroed until a core reset (:doc:`spec`,
   Alignment).
#. Set ``ALIGN_DELAY`` from the link arrival monitor by the procedure in
   :doc:`interface` (Procedures).
#. Find the SDRAM read capture setting by the sweep in :doc:`interface`
   (Procedures), write it into ``SDRAM_CAPTURE``, and enable the recorder.
#. Check ``TX_PHASE`` bit 0, then set ``CONTROL.output_enable``.
#. Leave ``CENTRAL_BAND`` at 22 and ``CENTRAL_THRESHOLD`` equal to
   ``HT_THRESHOLD``, and check in the output spy that the central HT, MHT and
   phi codes of the records equal the full-grid codes. Then write the menu's
   ``CENTRAL_BAND`` and ``CENTRAL_THRESHOLD``, read both back, and check that
   the central codes of events with jets outside the band now differ.

After any relock, check ``PLL_LOSSES`` and repeat from step 4. The capture
setting and ``ALIGN_DELAY`` are registers and keep their values.

The downstream receiver
-----------------------

The output link is specified in :doc:`spec` (Output link and Record). The
record carries these fields, bit 0 first:

===========  ==============================================
Bits         Field
===========  ==============================================
0 to 11      Bunch number
12 to 18     Event number
19 to 22     Link error flags, bit ``19 + l`` for link ``l``
23 to 30     HT, quad-linear code
31 to 38     MHT, quad-linear code
39 to 46     MHT phi code
47 to 54     Central HT, quad-linear code
55 to 62     Central MHT, quad-linear code
63 to 70     Central MHT phi code
71 to 77     Jet count, saturating at 127
78 to 377    Twelve jets of 25 bits, jet ``n`` at ``78 + 25 n``
378          Playback
379 to 415   Zero
416 to 431   CRC-16 of bits 0 to 415
===========  ==============================================

A code of 255 in the HT or MHT field, full-grid or central, means overflow or
a saturated tower in a jet of that sum. Release 1.0 sent bits 47 to 70 as
zero, and its CRC covered them as zero. From release 1.1 they hold the
central fields, and a receiver that ignores them needs no change.

The receiver must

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
