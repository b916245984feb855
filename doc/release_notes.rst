Release notes
=============

Release 1.6
-----------

Release 1.6 keeps the core on the link column index after an
``ORBIT_LENGTH`` change and keeps the record of the event before a schedule
change whole. The record, the register map, the latency, the output link and
the boot settings are those of release 1.5, and ``VERSION`` reads 0x00000106.
It is made from commit ``1ee38e3``, whose release run from a clean checkout
(``runs/038-release.md``) passed every stage. Every clock is met on all four
seeds with hold checked, every record of the 46 test runs and of the
1,000-event run equals the model at its ``clk_tx`` cycle, and the boot
settings and the USERCODE 0x01061a2f were read back from the release
bitstream. The image of 1,448,127 bytes loads in 0.187 s at 62.0 MHz.

Behaviour
~~~~~~~~~

- The core takes the column index only from a read made at BCN
  ``ALIGN_DELAY`` or later, where the read point names a count of the current
  orbit. Release 1.5 could take it from an entry left from the previous orbit
  after a shorter ``ORBIT_LENGTH`` took effect in the first ``ALIGN_DELAY``
  BCs of an orbit, and then zeroed every link until a core reset.
- A read of the previous orbit, or one in flight at a start or a schedule
  change, no longer gives the core its column while the core has no index.
  Its column 63 could close an event out of turn.
- The record builder opens a record only for an event that is sent. In
  release 1.5 the close of an event that is not sent, which can follow within
  24 BC after a schedule change, dropped or cut the record of the event
  before it, with a bad CRC-16 on the wire.
- After a start or a change, the event whose column 0 is read in the first
  ``ALIGN_DELAY`` BCs of an orbit is not sent, because the core has no index
  by then. Release 1.5 could send it when a read of the previous orbit had set
  the index. A start can therefore lose one event more than before.

Documents
~~~~~~~~~

The specification's Alignment section and the interface row on
``ALIGN_DELAY`` and ``ORBIT_LENGTH`` writes give the current-orbit rule, say
that an event whose read point moves back before its column 0 is read again
and sent with every link zeroed, and say that the event before it is still
sent whole.

Release 1.5
-----------

Release 1.5 keeps the jets of an event that the core drops at a schedule
change out of every later record. The record, the register map, the latency,
the output link and the boot settings are those of release 1.4, and
``VERSION`` reads 0x00000105. It is made from commit ``2d9dd68``, whose
release run from a clean checkout (``runs/033-release.md``) passed every
stage. Every clock is met on all four seeds with hold checked, every record
of the 41 test runs and of the 1,000-event run equals the model at its
``clk_tx`` cycle, and the boot settings and the USERCODE 0x01055e6f were
read back from the release bitstream. The image of 1,448,003 bytes loads in
0.187 s at 62.0 MHz.

Behaviour
~~~~~~~~~

- An event that the engines lose part-way, because the column index jumps
  after an ``ALIGN_DELAY`` or ``ORBIT_LENGTH`` write, ends with a close
  marked as a drop, and the sorter and the sums discard its jets. In release
  1.4 the next record sent carried them, so a write with the outputs on could
  send a record with every link flagged and the jets and sums of the dropped
  event.
- The event whose column 63 is read when the flush of a schedule change
  arrives is no longer sent. Release 1.4 sent it with every link flagged and
  its column 63 zeroed.

Layout
~~~~~~

- The column feed's event number and summary take their enable from a
  register of their own. In the first layout of the repair their enable
  crossed the die and missed ``clk_core`` on one seed (``runs/032-drop-trial.md``).

Documents
~~~~~~~~~

The bring-up in :doc:`handoff` says to start the links after the BCRs, and
the specification gives the records around a schedule change in full.

Release 1.4
-----------

Release 1.4 repairs the column index after a schedule change or a restart,
playback from silent links, the calibration table over a board reset, the
first ring record, the running light and the assertion of the core resets,
and restores two crossing bounds. The record, the register map, the latency,
the output link and the boot settings are those of release 1.3, and
``VERSION`` reads 0x00000104. It is made from commit ``ecc99fc``, whose
release run from a clean checkout (``runs/031-release.md``) passed every
stage. Every clock is met on all four
seeds with hold checked, every record of the 39 test runs and of the
1,000-event run equals the model at its ``clk_tx`` cycle, and the boot
settings and the USERCODE 0x0104a945 were read back from the release
bitstream.

Behaviour
~~~~~~~~~

- The core follows the link column index only from an entry read on the
  count that it runs. Release 1.3 could take the index from an entry read
  before an ``ALIGN_DELAY`` or ``ORBIT_LENGTH`` change, or before the BCR
  that started the core while the links already delivered entries, and then
  zeroed every link until a core reset.
- Playback runs on a board whose links have never delivered a column.
- A board reset writes the default calibration table again, holding the
  core in reset for 2.1 us, so ``CALIBRATION`` returns to its reset value as
  the register table says.
- The ring's first slot holds the first record sent after the SDRAM's
  power-up sequence. Release 1.3 kept one record from before it and lost
  the records in between.
- ``status_led`` bits 1 and 2 are dark while the core is in reset, also
  while the bunch clock is lost.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

- Every domain reset that logic uses as data or as an enable now asserts on
  the clock as well, so the register commit, the memory pulses and the
  handshake answer see a core reset in the same cycle. The crossing report
  traces every asynchronously asserted register and fails where one reaches
  the data or enable of a register that it does not clear. It found 2,655
  such inputs in release 1.3 and finds none now.
- The ``bcr`` route is bounded by the budget's 2.0 ns again. The report had
  not traced the pad input of the IDDRX1F, so the bound had matched nothing.
  The route reads 0.05 ns.
- The crossing rows between ``spi_sck`` and ``clk_core`` name the handshake
  payload, answer and status registers instead of taking every path.

Documents
~~~~~~~~~

The specification and the interface description are corrected where they
were false (the BCR sampling edge, ``SDRAM_DATA`` reads, accesses while
``clk_core`` is stopped, the SDRAM power-up after a core reset) and give the
rules that they lacked, among them the legal ``ORBIT_LENGTH`` values and the
records around an off-schedule BCR.

Release 1.3
-----------

Release 1.3 fixes the placement of the SDRAM read capture and bounds it on
every seed. The record, the register map, the latency, the output link and
the boot settings are those of release 1.2, and ``VERSION`` reads
0x00000103. It is made from commit ``69bb7cd``, whose release run from a
clean checkout (``runs/028-release.md``) passed every stage. Every clock is
met on all four seeds with hold checked, every record of the 31 test runs
and of the 1,000-event run equals the model at its ``clk_tx`` cycle, and the
boot settings and the USERCODE 0x0103d417 were read back from the release
bitstream.

SDRAM read capture
~~~~~~~~~~~~~~~~~~

- ``flow/pad_registers.csv`` fixes the 16 ``clk_read`` capture registers
  and the ``clk_core`` registers behind them in the logic tiles beside their
  data pads. The pad to capture register delays are 0.62 to 0.78 ns on all
  four seeds, a spread of 0.15 ns, where release 1.2 had 1.76 to 2.49 ns
  depending on the seed. The crossing into ``clk_core`` takes 0.30 to
  0.52 ns against 2.0 ns.
- :doc:`timing_budget` derives the largest spread that leaves each side of
  the capture setting its 1.59 ns of margin, 2.7 ns, and says what the routed
  figure leaves out. ``make sdram-pins`` checks every seed of the run against
  it and fails on a missing SDF or data bit and on any line it cannot parse.
- The bring-up sweep in :doc:`interface` no longer gives 23 settings as the
  longest passing run, because the SDRAM's own eye is usually wider than the
  data sheet's worst case. A board within the budget passes at least 8.

Closure and flow
~~~~~~~~~~~~~~~~

- Each pass copy of the bunch counter counts with a gated next state, so the
  BCR route from the left-side pin ends in one LUT in the copy's slice
  instead of two gates and a set/reset route. That route was the worst
  ``clk_core`` path of every earlier release and is the worst of no seed in
  this one. ``clk_core`` reaches 128.63 to 134.92 MHz.
- ``make release`` refuses a tree with uncommitted build inputs before its
  first stage, not after its last. ``scripts/floorplan.py`` is now one of the
  build inputs that the USERCODE digest covers.

Release 1.2
-----------

Release 1.2 makes the image bootable from flash and identifiable, and closes
it again. The record, the register map below 0x000004 and above 0x00000F, the
latency and the output link are those of release 1.1. It is made from commit
``2a4f404``, whose release run from a clean checkout
(``runs/026-release.md``) passed every stage. Every clock is met on all four
seeds with hold checked, every record of the 31 test runs and of the
1,000-event run equals the model at its ``clk_tx`` cycle, and the boot
settings and USERCODE were read back from the release bitstream. The README
lists what is met and what is open.

Configuration and boot
~~~~~~~~~~~~~~~~~~~~~~

- The device loads its image in master SPI mode from a 3.3 V serial NOR flash
  on bank 8, with single-bit fast read (0Bh). Bank 8 runs at 3.3 V, and
  :doc:`pinout` (Configuration interface) gives every configuration pin with
  its ball, strap or pull-up, and source or the mark assumed.
- The new output ``flash_cs_n`` on CSSPIN (R2) holds the flash's chip select
  high after configuration, so that the default pull-down of an unused pin
  does not fight the board pull-up. It brings the pin count to 166.
- The pack command writes the boot settings from ``flow/boot.env``: fast
  read, a 62.0 MHz master clock, compression and the USERCODE. The release
  image of 1,446,754 bytes loads in 0.187 s at 62.0 MHz (0.298 s at
  38.8 MHz), against the 0.5 s allowed.
- ``scripts/check_bitstream.py`` reads the USERCODE, SPI mode, master clock
  and compression back from the packed bitstream and compares them with the
  committed settings. CI packs a small routed design with the release's pack
  command and checks it, and the release run checks the release bitstream.

Identification
~~~~~~~~~~~~~~

- A ``VERSION`` register at 0x000004 reads 0x00000102 in the SPI clock
  domain, also with the PLL unlocked. The SPI slave now decodes 0x000000 to
  0x00000F locally, and 0x000005 to 0x00000F answer BAD_ADDRESS. ``ID`` keeps
  0x544D4801.
- The USERCODE holds the release number and 16 bits from the git object ids
  of the build inputs, with bit 31 set for uncommitted changes, so that a
  commit which changes only documents keeps the bitstream byte for byte. The
  release's USERCODE is 0x0102907d, and :doc:`handoff` says how to map a
  USERCODE back to its commits.

Function
~~~~~~~~

- After an off-schedule BCR the record builder aborts one ``clk_core`` cycle
  later than in release 1.1, from its own register of the BCR error flag. A
  record in flight reaches the pins with one 4-bit slice of each pair more
  before its remaining words are dropped (:doc:`spec`, Alignment). Which
  records are suppressed is unchanged.

Closure
~~~~~~~

- The record builder's register of the BCR error flag replaces the path of
  release 1.1 from the bunch counter on the left side to the builder's word
  enable on the right, which was the worst ``clk_core`` path of two seeds.
- Each link's arrival monitor registers and each handshake receiver's reset
  count are kept apart, because synthesis had merged the equal registers of
  the four links' arrival monitors into those of link 3, so the monitors on
  the left side read them from the right.
- The top-level latency check compares the first record bit to the
  ``clk_tx`` cycle and the bit inside it, not only in whole BC.
- ``make ooc`` has a row for the SPI slave, and every unit changed for this
  release meets its target on both seeds.
- ``make tb-plants`` plants the abort and the local decode of release 1.1
  back into copies of the RTL, and a top-level check catches each.

Release 1.1
-----------

Release 1.1 adds a second HT and MHT over the central jets, in the record
bits that release 1.0 held at zero, with the latency unchanged. It is made
from commit ``b0a2cdc``, whose release run from a clean checkout
(``runs/020-release.md``) passed every stage. Every clock is met on all four
seeds, hold is checked on each of them, and every record of the 31 test
runs and of the 1,000-event run equals the model, central fields included.
The README lists what is met and what is open.

Function
~~~~~~~~

- Central HT, central MHT and the central MHT phi in record bits 47 to 70,
  with the quad-linear and phi codes of the full-grid fields. A jet is
  central when its seed row lies within ``CENTRAL_BAND`` rows of eta 0, and
  it enters the central sums above ``CENTRAL_THRESHOLD`` (:doc:`spec`,
  Central HT and MHT).
- Two new registers, ``CENTRAL_BAND`` (0x00001A, reset 22, the whole grid)
  and ``CENTRAL_THRESHOLD`` (0x00001B, reset 30, equal to the reset value of
  ``HT_THRESHOLD``). With the reset values the central fields equal the
  full-grid fields. Both are sampled with ``HT_THRESHOLD`` at column 0 of each
  event, and every jet is judged against the values of its own event, the
  seam jets included (:doc:`interface`).
- The record layout, its CRC range, the SDRAM word map, the output spy and
  the output link are unchanged. The first record bit still leaves
  63 + ``ALIGN_DELAY`` + 22 BC after the source sends column 0 (95 BC at
  ``ALIGN_DELAY`` 10). The specification's latency budget now gives the
  stage lengths of the build, which leave no cycle of the 20 BC from the read
  of column 63 to record BC 0 unused.
- The central vector follows the full-grid vector one cycle behind through
  the same rotations, so no rotation was added. The record builder takes the
  central codes one cycle after the full-grid codes, before record BC 0 is
  loaded.

Closure
~~~~~~~

- The register block decodes each request into registered per-register
  selects ahead of the commit and selects its read value over two cycles.
- The link frame search registers its pattern match one word early, and the
  phase loop compares its delays one stage ahead of the frame select add.
- The output spy shifts its record out word by word instead of selecting it.
- Every bank engine keeps its own entry registers, and the bunch counter's
  main BCR registers stay apart from its pass copies, where synthesis had
  merged them across the die. The reset copies of the control unit, the
  sorter and the sums are placed in their units' regions.
- ``make ooc`` times the lanes block with the multiplier regions of the full
  floorplan, and every unit meets its target on both seeds
  (``runs/018-ooc-central.md``).

Hold
~~~~

nextpnr 0.11.1 checks hold after routing and prints a count only when it
finds a violation. Release 1.0 recorded hold as not checked. The timing
summary now reports hold per seed as checked, and a small design with a
fabric-routed capture clock shows the check failing. The check rests on a
model with no clock skew on global nets, which :doc:`clocking` describes.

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
