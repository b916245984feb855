Design review results
=====================

The architecture was reviewed before design work by readers who had only the
requirements and the plan, and each finding below came with a failing case.
The plan was then fixed. Later findings against the plan are listed with the
same columns. Every row names the test or run that covers it. The known-issues
list in the README names every row whose cover has not run or has failed.

Architecture review
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - DR-1
     - A 7 x 7 square was summed instead of the round cone. A 50 GeV tower at (0, +4) from a 100 GeV seed was missed and one at (+3, +3) was added.
     - high
     - The cone is the 49 towers with deta^2 + dphi^2 <= 16, strips of 1, 5, 7, 7, 9, 7, 7, 5 and 1 towers, with the flag over the same towers.
     - ``tests/model/test_cone.py`` (hand sums at (0, 4), (4, 0), (3, 3) and (2, 3)), ``tb/unit/bank_engine`` (the same offsets on every bank boundary), and the top-level cases ``cone_offsets`` and ``seam``.
   * - DR-2
     - One window per engine cannot replay the seam of event N and hold columns 0 to 8 of event N+1 at once, because 72 column loads fall in 64 BC.
     - medium
     - Two windows per engine, switched between seam replay and the next event.
     - Top-level case ``seam`` (jets in columns 60 to 63 and 0 to 3 of one event and 4 to 8 of the next, back to back) and ``tb/unit/bank_engine`` (the same, with a different threshold in the second event).
   * - DR-3
     - The 352-bit record plus the later central fields exceeds the 360 bits of five BCs, so the later change would move the record's end and the latency.
     - medium
     - Six-BC record from the first release with the central fields reserved. The SDRAM history becomes 1.118 s.
     - ``tests/model/test_record.py`` against the bit map of the specification, and the latency check of every top-level run (95 BC from column 0 with ``ALIGN_DELAY`` 10).
   * - DR-4
     - An edge clock from CLKOS2 would need fabric routing and an override option, because the right-side ECLKSYNC takes only CLKOP and CLKOS of the URC and LRC PLLs.
     - high
     - ``eclk_tx`` from CLKOS, ``clk_capture`` from CLKOS2, ``clk_core`` from CLKOP, and the bunch clock on a right GPLL0 input.
     - Runs 001 and 002 in ``runs/``: place and route on the pin plan without any allow option, with eclk_tx promoted to the bank 2 edge clock from the URC PLL's CLKOS.
   * - DR-5
     - ``clk_tx`` comes up 0 or 4.17 ns from ``clk_core`` depending on the divider's release, so a record could move by 4 bits per pair after a relock.
     - high
     - The phase is measured after every lock and release and corrected with ALIGNWD. Records start on a fixed ``clk_tx`` edge.
     - Top-level scenarios ``tx_phase`` (divider started at 0 and at 4.17 ns) and ``relock``, with the same output bit position, and the crossing report of run 002 (output word and phase samples within their bounds).
   * - DR-6
     - Toggle handshakes fail when one side is reset alone: a phantom access to address 0, a lost write reported as done, or a repeated access.
     - medium
     - The receiver loads its seen flag from the synchronized request on release, and acknowledges carry the receiver's reset count.
     - ``tb/unit/control`` (``tb_cdc`` and ``tb_control_access``: SPI, core and sender resets alone in mid-access, and an access in the first cycle after each reset), and the top-level scenarios ``reset_core`` and ``reset_capture``.
   * - DR-7
     - With PLL lock in the SPI reset, the host gets no reply while the bunch clock is lost, and after relock the first two bits of a frame are lost.
     - medium
     - SPI frame logic reset by chip select and the board reset pin only. Lock and domain resets are status bits synchronized on ``spi_sck``.
     - ``tb/unit/control`` (status read with ``clk_core`` stopped, and a full frame in the first cycle after relock), and the top-level scenario ``relock``.
   * - DR-8
     - The calibration lane has about six dependent steps and does not fit in one BC.
     - low
     - The lane takes two BCs, and HT and MHT run beside the sorter's final merge.
     - Out-of-context timing of the lane (166 and 169 MHz on two seeds against 160), and the latency check of the top-level testbench.

Later findings
--------------

These cases were found later by reading the plan and the requirements. Each
was worked through against the specification and the RTL as they stand.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix or reason for none
     - Test or run that covers it
   * - LR-1
     - The plan had no orbit length. With a BCR every 3,564 BC, an event at b = 3,520 would need a departure count of 3,604, which never occurs, and reads near the wrap would fetch columns written under another count.
     - high
     - ``ORBIT_LENGTH`` register. Read index, column check and departure are computed modulo the orbit, and an on-schedule BCR disturbs nothing.
     - Top-level case ``orbit_wrap``, and every top-level scenario, which starts 16 events before an orbit BCR.
   * - LR-2
     - Aligning data lines to the frame line by nearest sample fails when a line's eye sits half a bit from the frame line's sample, even for small skew, so a link never locks.
     - high
     - Slot chosen by arrival time (sample time less the delay setting), which is unambiguous for skew below 1.5 ns.
     - ``tb/unit/link_rx`` scenario 1, with 16 data lines in the other sample slot from the frame line.
   * - LR-3
     - Resetting the sending side of a toggle handshake returns the toggle to 0, which the receiver takes as a new transfer.
     - medium
     - Request toggles and payloads are initialized by configuration only, and a sender waits for the acknowledge to match after a reset.
     - ``tb/unit/control`` (``tb_cdc``, sender resets with the toggle at 1) and ``tb/unit/link_rx`` (retrain command during a capture reset, performed once after release).
   * - LR-4
     - A receiver in reset leaves old columns in its alignment buffer that the core would read as valid.
     - high
     - Each entry holds its bunch number, column and good mark, and the core zeroes and flags the link on any mismatch from that column on.
     - Top-level scenario ``reset_capture``, and ``tb/unit/link_rx`` (a 30 us capture reset, and entries one orbit old masked).
   * - LR-5
     - After a BCR the core's first reads are the tail of an event whose start was flushed, and its record would be sent with a valid CRC.
     - medium
     - Records are sent only for events whose 64 columns were all read since the core became running.
     - Top-level scenarios ``reset_core`` and ``relock``.
   * - LR-6
     - The board sent records with bunch numbers before any link was accepted, because the column index free-ran from reset.
     - medium
     - Events count as complete only once a link entry has set the column index, so the outputs stay quiet until then.
     - Top-level case runs, which fail on any record that the model does not expect.
   * - LR-7
     - With no board delay, the SDRAM read data arrived before the capture window and every ring read returned zeros.
     - medium
     - The read capture phase and cycle are adjustable (see LR-13).
     - Top-level scenario ``sdram_bringup`` at 0.5 ns each way, and every case run reading the ring back at 2.5 ns.
   * - LR-8
     - Run 006 reached 105.0 and 101.0 MHz on clk_core against 120, and 152.5 and 158.7 MHz on clk_capture against 160. The limits were a record builder word select decode, the SDRAM wait counter load, the link status snapshot enable, the frame field checks and the phase loop, all mostly routing.
     - high
     - Word select registered a cycle ahead, wait counter load registered, snapshot enable registered in four copies, frame checks and phase detector one register earlier, sorter and sums restructured, control nets replicated per region, and a floorplan.
     - The release run ``runs/013-release.md``: every clock met on seeds 1 (committed), 2 and 3; seed 4 misses clk_core at 116.3 MHz (README, Known issues). Runs 007, 008, 011 and 012 record the steps.
   * - LR-9
     - The out-of-context figures in the README (sorter 131 to 139 MHz and others) had no make target or run record, so they could not be reproduced.
     - low
     - ``make ooc`` times every unit alone on two seeds against a third above its clock and fails on any miss or missing report.
     - ``make ooc`` and its record ``runs/009-ooc.md``.
   * - LR-10
     - The known issues said that no floorplan was possible because the LPF has no regions. nextpnr runs a Python script before placement, and its API creates regions and constrains cells to them.
     - medium
     - A committed floorplan script applied by ``flow/pnr.sh`` through ``--pre-place`` (see :doc:`floorplan`).
     - ``scripts/floorplan.py`` and its failing cases in ``tests/cases/flow/floorplan``, and the release run ``runs/013-release.md``, whose four seeds bound the cells of all 23 regions.
   * - LR-11
     - The 27 falling-edge output word registers were placed by chance. On release seed 1 one bit crossed in 3.20 ns against its 2.9 ns bound and clk_tx reached 113.3 MHz, while other seeds passed.
     - medium
     - The registers have their own region beside the output link's pins.
     - The crossing report of the release run (``runs/013-release.md``): the 27 output word crossings take 0.43 to 0.73 ns against 2.9 ns on the committed seed, and clk_tx reaches 322 to 355 MHz on all four seeds.
   * - LR-12
     - The SDRAM command, address and data registers were fabric flip-flops, so the command setup margin of 0.67 ns rested on assumed pin delays.
     - medium
     - Every SDRAM command, address, mask, data and data-enable register is packed into its I/O cell. The read data registers stay in the fabric, because an I/O cell has one clock and they run on ``clk_read``.
     - The SDRAM registers found in the I/O cells of run 008's ``placed.json`` (``runs/008-send-count.md``), ``tests/primitives`` for the pad cells, and the SDRAM table of :doc:`timing_budget` from the release run's SDF (``make sdram-pins``, ``runs/013-release.md``).
   * - LR-13
     - A board with 0.5 ns of trace delay each way misses the fixed read capture window, and a long board can miss it on the other side.
     - high
     - The read capture phase and cycle are set by ``SDRAM_CAPTURE``, moved by the PLL's dynamic phase adjustment of ``clk_read``, and found by a documented sweep.
     - Top-level scenario ``sdram_bringup`` at 0.5 ns and 3.0 ns each way, which checks that the reset setting fails at 0.5 ns, finds a working setting at both and reads the ring back exactly.
   * - LR-14
     - ``ALIGN_DELAY`` must cover the latest link, but the host had no measurement of the links' arrival and could only try values until no link was flagged.
     - medium
     - ``LINK_ARRIVAL`` gives each link's earliest and latest arrival in BC, with a procedure for ``ALIGN_DELAY`` in :doc:`interface`.
     - Top-level scenario ``arrival`` (figures against the four cable delays of 2.1 to 37.4 ns, then the procedure's ``ALIGN_DELAY`` with exact records) and ``tb/unit/link_rx``.
   * - LR-15
     - A write of ``ALIGN_DELAY`` while running moved the read point, but the core kept its column index, so every later record had all four links flagged and a wrong bunch number until a core reset.
     - high
     - A change of ``ALIGN_DELAY`` or ``ORBIT_LENGTH`` makes the core follow the link column index again from the next accepted entry, and the event being read is not sent.
     - Top-level scenario ``arrival``, which writes the procedure's ``ALIGN_DELAY`` while running.
   * - LR-16
     - Banks 3, 6 and 7 hold only inputs, so nextpnr set no VCCIO for them, and the 100 ohm termination of ``bcr`` in bank 7 was unconfirmed.
     - medium
     - Every IOBUF carries ``BANK_VCC``, and ``scripts/bank_vccio.py`` writes it into the routed configuration of each used bank. The effect on the termination is not measured on a board.
     - ``tests/pins/test_bank_vccio.py`` (the input-only banks get their VCCIO, and an IOBUF without ``BANK_VCC`` or a bank that nextpnr set differently fails), and the VCCIO words that ``flow/pnr.sh`` writes into every routed configuration.
   * - LR-17
     - Below about 40 GeV the phi code differed from the rounded atan2 by more than one step, because the CORDIC started from 16 MHx and 16 MHy without normalizing them.
     - medium
     - Phi comes from a second rotation of MHx and MHy shifted left by a common amount until the larger fills the top bits. MHT keeps its own rotation, so its code is unchanged.
     - ``tests/model/test_cordic.py`` (every vector with \|MHx\| and \|MHy\| up to 64, and 20,000 random vectors of every bit length), and the ``ht_mht`` vectors of ``tb/unit/lanes`` (the same grid and 2,000 random vectors against the model).
   * - LR-18
     - The first floorplan gave each receiver region room for its flip-flops by site count (70 to 73% full), but an ECP5 tile shares one clock and set/reset among its eight flip-flops, and with 76 control sets a receiver needed 85 to 89% of its region's tiles. Every release run with that floorplan stalled in nextpnr's strict legalisation.
     - high
     - ``scripts/floorplan.py`` counts the tiles that each region's flip-flops need after control sets and requires that all regions fit into 70% of the tiles they may use, overlaps shared. The regions are wide and overlap.
     - The bad-table case ``tests/cases/flow/floorplan/control_sets.csv`` (59% of the sites, 73% of the tiles), the trials of ``runs/011-floorplan-legalisation.md`` and the release run ``runs/012-release.md``, whose four seeds place with the floorplan.
   * - LR-19
     - Hold was recorded as not checked. nextpnr-ecp5 0.11.1 prints ``N Hold/min time violations`` only when N is above zero, so the 0 in the timing summary of the release 1.0 run was neither a pass nor proof that hold had not been analyzed.
     - medium
     - nextpnr's timing analyser checks hold after routing on every path within one clock edge and between related clocks, with the cells' hold times from the Trellis database, and gives global clock nets zero delay. The timing summary reports hold per seed as checked only for a nextpnr version known to do this and only with the post-route path reports and Fmax lines present, and fails otherwise. The known issues state what the model leaves out.
     - ``tests/flow/test_hold.py`` with the designs of ``tests/cases/flow/hold`` (a capture clock through fabric routing gives four violations, the same clock through a global buffer gives none), ``tests/flow/test_timing_summary.py`` and the four seeds of the release 1.1 run (``runs/020-release.md``), each with hold checked and no violation.
   * - LR-20
     - clk_core missed 120 MHz on seed 4 of the release 1.0 run (116.33 MHz). The register block's access decode took the control reset copy as logic, and the placer put that copy 19 rows below the control logic.
     - high
     - The register block decodes each request into registered per-register selects ahead of the commit, the core reset enters the commit only as its last AND, and the read value is selected over two cycles. The bunch counter's reset copies sit in the regions of the units they reset. The pass copies stay free, because their BCR input comes from the pin on the left side (``runs/017-closure-fixes.md``).
     - ``tb/unit/control`` (a core reset in each cycle of a write, and a lockstep run against the earlier block), ``make ooc`` on the register block, and the four seeds of the release 1.1 run (``runs/020-release.md``), all of which meet every clock.
   * - LR-21
     - clk_capture had 0.05 ns of slack on the committed seed of the release 1.0 run, in the phase loop's select, and the frame search reached only 145.2 and 155.3 MHz on two seeds of another placement, through the window's pattern match and six gates into the frame count's reset.
     - medium
     - The phase loop compares the delays one stage ahead of the frame select add, and the frame search registers its pattern match one word early, with no added latency.
     - ``tb/unit/link_rx`` with its lockstep testbench against the earlier receiver, ``make ooc`` on the receiver, and the four seeds of the release 1.1 run (``runs/020-release.md``), all of which meet every clock.
   * - CR-1
     - The plan for the central HT and MHT took the cycles of a shared rotation from the latency budget's 5 BC of margin, but the build had used that margin. The record builder latches at pass 0 of BC 17 after the close (``LATCH_BC`` = ``START_BC`` = 17), one cycle after the sums finish, and loads record BC 0, which holds bits 47 to 70, two cycles later. Central codes two or more cycles behind the full-grid codes would put the previous event's central fields, and a CRC over them, into every record.
     - high
     - The central codes are ready at most one cycle after the full-grid codes and the builder takes them in that cycle, at the pass 1 edge of BC 17, so the pin latency does not change. A second rotation runs beside the first if the shared one cannot meet this. The specification's latency budget now gives the build's stage lengths, which fill the 20 BC from the read of column 63 to record BC 0 with no cycle left.
     - Top-level suite and 1,000-event run, with the latency check of every record (``random`` and the 1,000-event run at central band 12 and central threshold 45, so that their central fields differ from the full-grid fields), the ``ht_mht`` testbench of ``tb/unit/lanes``, which checks the central codes exactly one cycle after the full-grid codes, and the budget table in :doc:`spec` (Latency), whose core cycle counts were read from the RTL and agree with a simulation of ``smoke``.
   * - CR-2
     - A band latched at column 0 and applied in the lane marks the seam jets of an event with the next event's band. With band 22 for event N and band 1 for N+1, written before N+1's column 0, a jet of N at row 5, column 1 with E' = 100 leaves its lane after N+1's column 0, is marked non-central, and N's central HT is wrong. About 10 of the 64 columns are affected at every band change.
     - high
     - The sums unit marks a jet central from its row against the band of its own event, kept as two copies selected by the event tag, like the thresholds.
     - Top-level case ``central_seam`` (seam jets in columns 60 to 63 and 0 to 3, the band written from 22 to 1 between back-to-back events 0 and 1 and back to 22 between events 3 and 4, and that jet of E' 100 at row 5, column 1 in event 0), ``central_band_edges``, and ``tests/model/test_case_writes.py`` for the register values of each event and the spacing of the writes, which must be three events apart because one SPI frame takes at least 160 BC.
   * - CR-3
     - Regenerating every expected record from the model removes the independent check on the unchanged fields. A swap of the full-grid and central fields made in both the model and the RTL passes every case, and is invisible at band 22 with equal thresholds.
     - medium
     - Each regenerated record may differ from its release 1.0 record only in bits 47 to 70 and the CRC, and zeroing bits 47 to 70 must give back the 1.0 CRC. One directed case has its central and full-grid codes worked out by hand.
     - ``tests/model/test_release_records.py`` against the 1.0 records that ``tests/cases/release_records.py`` writes from ``d055e1f`` (a changed bit 23, a stale CRC and a 1.0 record with a central bit set are kept as failing inputs), ``tests/model/test_central.py`` (the event worked by hand), and the top-level case ``central_hand``, whose events carry their hand-worked codes.
   * - CR-4
     - The closure list re-timed only the sums unit. The two new registers widen the register block's address decode and read select, whose access decode is already the worst ``clk_core`` path (seed 4 at 116.33 MHz, seed 3 with 0.21 ns of slack) and which meets its out-of-context target by 1%.
     - medium
     - Out-of-context timing of every changed unit, and the new addresses decoded ahead of the access commit.
     - ``make ooc`` on the changed units (``runs/018-ooc-central.md``) and the four seeds of the release 1.1 run (``runs/020-release.md``), all of which meet every clock.
   * - BR-1
     - Boot settings written as LPF ``SYSCONFIG`` statements. The LPF is generated from the pin table and the pin check rejects the statement as unparsed. ecppack takes only the master clock and compression from nextpnr's settings and writes the SPI read mode only with ``--spimode``, so the mode is dropped silently and the device reads with opcode 03h at up to 62 MHz, above the 50 MHz that common 3.3 V flashes allow for 03h (assumed).
     - high
     - Every boot setting (fast-read mode, 62.0 MHz master clock, compression, USERCODE) is on the pack command, read from ``flow/boot.env`` by ``flow/pack.sh``, which both CI and the release use. ``scripts/check_bitstream.py`` walks the packed bitstream's command stream and compares the USERCODE, SPI mode, master clock and compression with the committed settings.
     - ``make pack-check`` in CI, which routes and packs a small design with ``flow/pack.sh`` and reads it back, and ``tests/flow/test_pack.py``, in which the check fails on bitstreams packed in dual-SPI mode, with no SPI mode, at 38.8 MHz, at the default clock, uncompressed, with another or a dirty USERCODE, and on a truncated file, broken CRCs and unknown codes (``tests/cases/flow/pack/bad_packs.csv``). The release run reads back the release bitstream (``runs/026-release.md``).
   * - BR-2
     - The flash's chip select (CSSPIN, R2) with no design port keeps the default PIO pull-down after configuration. At a worst-case pull-down of 150 uA (assumed), a 10 kohm board pull-up leaves the pin at about 1.8 V, below the flash's VIH of 2.31 V, so the flash is not reliably deselected while the image runs. A check by ball or by "CSN" in the name would also accept T2, which is the slave select SN/CSN.
     - high
     - The design drives ``flash_cs_n`` high on CSSPIN (R2) as its one bank 8 port, LVCMOS33 with a pull-up, so no board pull-up has to beat the pull-down. The pin check finds CSSPIN, D0/MOSI and D1/MISO by their exact functions in the Trellis database, and fails on any other design port in bank 8, on a chip select on T2 and on bank 8 at other than 3.3 V.
     - ``make pins`` in CI, which fails on the committed bad tables in ``tests/cases/pins`` (chip select on T2, chip select off CSSPIN, chip select outside bank 8, another port on a bank 8 configuration pin or data pin, bank 8 at 2.5 V, and a top level with an extra or unparsed port), and the configuration rows of :doc:`pinout` and :doc:`handoff`.
   * - BR-3
     - A register stage on the BCR input does not touch the worst ``clk_core`` path of run 020 seeds 2 and 4, which starts at the ``bcr_error`` register and ends at the builder's ``bc_word`` enable (8.04 and 8.00 ns, 84% routing). ``bcr_error`` is a one-cycle abort, so no counter preset absorbs a stage on it, and a delayed BCR sample with an unchanged error check would flag every orbit's BCR. The top-level latency check compares whole BC, so a shift of one cycle still reads 95 BC.
     - high
     - The record builder keeps its own register of ``bcr_error`` in its region and aborts from it, one ``clk_core`` cycle later than before. :doc:`spec` (Alignment) states the cycle and the cut record. The top-level latency check compares the first record bit to the ``clk_tx`` cycle and to the bit inside it.
     - The ``bcr_error`` scenario of ``tb/top``, which checks the dropped and the sent records and the slices of the cut record at the new cycle, and fails with ``+cut_slices_shift=-1`` and on the abort of release 1.1 planted back by ``tb/top/plant.sh``; the latency check, which fails with ``+tx_shift_cycles=1`` and ``+tx_shift_bits=1`` (``runs/025-must-fail.md``); ``make ooc`` on the record builder; and the four seeds of the release 1.2 run (``runs/026-release.md``).
   * - BR-4
     - A USERCODE from the commit hash cannot be committed with its own commit, makes every document-only commit change the bitstream, and has no release tag to take a number from. CI runs only nextpnr's pack, never ecppack, so a broken pack step shows only at a release.
     - high
     - The release number is an RTL constant (``RELEASE_MAJOR``, ``RELEASE_MINOR`` in ``mht_pkg``). ``flow/usercode.py`` takes the other 16 bits from the git object hashes of the build inputs (``rtl/``, ``constraints/``, ``flow/``, the Makefile and the bank script), sets bit 31 when they have uncommitted changes, and fails without git unless ``USERCODE`` is given. ``make release`` refuses a tree with uncommitted build inputs. CI packs a small routed design with the release's pack command and reads it back.
     - ``make pack-check`` and ``tests/flow/test_pack.py`` in CI (a document-only commit in a scratch repository keeps the USERCODE and the packed bitstream byte for byte, an input change sets bit 31, the pack fails without git), and the rebuild of the release 1.2 bitstream from a clean clone of a later document-only commit (``runs/026-release.md``).
   * - BR-5
     - A hold figure from the shortest same-domain paths uses nextpnr's single slow corner and maximum route delays, and pairs them with a die-wide skew although those paths join registers in one tile, so it overstates the tolerance and names a figure no board can meet.
     - medium
     - No such figure is made. nextpnr's hold check on every seed is reported as it is, and hold against real clock skew stays in the known issues with nextpnr's limits.
     - The known issues in the README.
   * - LR-22
     - The ``ID`` register read 0x544D4801 in releases 1.0 and 1.1, whose records differ (central fields zero in 1.0, filled in 1.1), so a host could not tell which image it was talking to.
     - medium
     - A ``VERSION`` register at 0x000004 in the SPI clock domain reads the release number from the RTL constant, also with the PLL unlocked, and the bitstream's USERCODE carries the same number and a digest of the build inputs. ``ID`` keeps the board identifier.
     - ``tb/unit/control`` (the local decode of 0x000000 to 0x00000F, ``VERSION`` and ``BAD_ADDRESS`` at 0x000005 to 0x00000F), ``VERSION`` read in the top-level ``smoke`` run of CI and with the PLL unlocked in the ``relock`` scenario, the old decode planted back by ``tb/top/plant.sh`` (``runs/025-must-fail.md``), and the USERCODE read back from the release bitstream (``runs/026-release.md``).
   * - LR-23
     - The pin plan and the hand-off gave bank 8 as unused with any VCCIO, but bank 8 holds the configuration pins through which the device loads its image from the flash.
     - high
     - Bank 8 is at 3.3 V for a 3.3 V serial NOR flash read in master SPI mode. :doc:`pinout` and :doc:`handoff` give the configuration interface, with each fact's source or marked assumed.
     - ``make pins`` (bank 8 at other than 3.3 V and the configuration pins are checked, with bad tables), and the configuration rows of :doc:`pinout` and :doc:`handoff`.
   * - LR-24
     - The SDRAM read capture spread had no bound. With the capture registers left to the placer it grew from 1.77 ns (release 1.1) to 2.38 ns (release 1.2), read on the committed seed only, and a placement that closed the read window would have passed the release run.
     - high
     - :doc:`timing_budget` derives the largest spread, 2.7 ns, from the margin that each side of the capture setting needs. ``flow/pad_registers.csv`` fixes the capture registers and the two ``clk_core`` stages behind them in the tiles beside their pads, and ``make sdram-pins`` checks every seed against the bound.
     - ``tests/flow/test_sdram_pins.py`` (a seed above the bound, 1 ps above it, a missing SDF, a missing or doubled data bit, an unparsed line, a truncated SDF, a budget without its bound), run in CI, and the spread of all four seeds in the release 1.3 run.
   * - LR-25
     - ``make release`` checked for uncommitted build inputs only after its last stage, so a dirty tree cost a whole release run before it was refused.
     - low
     - ``make release`` runs the check as ``clean-tree`` before it starts the stages, and again at the end.
     - ``tests/flow/test_pack.py`` (``make clean-tree`` on a dirty and a clean scratch repository, and the order of ``make -n release``) and the dirty-clone run in the release 1.3 run record.
   * - LR-26
     - The core took its column index from the first accepted entry after a change of ``ALIGN_DELAY`` or after it started at a BCR while the links already delivered entries (core reset, relock, power-up with locked links). That entry had been read on the schedule from before the change, so every later entry disagreed with the index and every link stayed zeroed until a core reset.
     - high
     - Each stage of the send count carries a flag, cleared in every stage at once while the core is stopped and when ``ALIGN_DELAY`` or ``ORBIT_LENGTH`` changes. Only an entry whose flag reaches the check can set the index or be accepted.
     - The top-level scenarios ``align_change`` (11, 9, 20 and 48 with the write in each ``clk_core`` cycle of a BC), ``restart_core``, ``restart_relock`` and ``restart_power`` (at orbit phases where release 1.3 failed), each failing on release 1.3 and passing in the release 1.4 run.
   * - LR-27
     - Playback sent no record on a board whose links had never delivered a column, because an event counted as whole only once a link entry had set the column index (the fix of LR-6).
     - high
     - A playback event counts as whole without a link.
     - The top-level scenario ``playback_silent`` (every link line at 0), failing on release 1.3.
   * - LR-28
     - A board reset left the calibration table as written, although ``CALIBRATION`` resets to the default, so firmware that loads only a menu's non-default table calibrated with the previous menu.
     - medium
     - After a board reset the register block writes every default entry into its shadow and all lanes, and holds the core in reset for the 256 writes.
     - The top-level scenario ``board_reset`` (entry 17 and the entry most used by the case read back and the records after the reset with the default table), failing on release 1.3.
   * - LR-29
     - The first ring slot held a record sent before the SDRAM had finished its power-up sequence, and the records sent between it and the end of the sequence were missing.
     - medium
     - The recorder takes a record only once the controller has finished the sequence.
     - The top-level scenario ``ring_start`` (ring records 0 and 1 against the first records sent after LOAD MODE), failing on release 1.3.
   * - LR-30
     - ``status_led`` bit 1 (running) stayed lit while the bunch clock was lost, because the flag clears only on a ``clk_core`` edge.
     - low
     - Bits 1 and 2 are blanked by the core reset level that asserts without a clock.
     - The LED check 10 us into the loss in the top-level ``relock`` scenario, failing on release 1.3, and the check under ``RESET_CONTROL`` bit 0 in ``reset_core``.
   * - LR-31
     - The register block used the control unit's core reset copy, which asserted without a clock edge, as data in the commit of every setting and calibration write, in the memory pulses and in the handshake answer. A reset inside the setup window of the finishing edge could leave a write half done or answer ABORTED for a performed write.
     - high
     - Every domain reset that logic uses as data or as an enable asserts on the clock as well, through two more flops, and the reset copies are plain registers. The crossing report traces every asynchronously asserted flip-flop of the synthesized netlist and fails where one reaches the data or enable of a register that it does not clear.
     - The reset check of ``make crossings`` (2,655 failing inputs on the release 1.3 netlist, none in release 1.4, ``runs/030-reset-trial.md``), and ``tests/flow/test_crossing_report.py`` in CI (a held enable, a data input that is not cleared and an EBR write enable fail, a clocked reset and a clear through the data input pass, a netlist without modes or LUTs is refused).
   * - LR-32
     - The crossing bound of the ``bcr`` route was 5.3 ns, which arrives after the sampling edge that the budget protects, and it matched nothing, because the report did not trace an I/O cell's pad input. Two rows took every path between ``spi_sck`` and ``clk_core``, so an unsynchronized path there would have passed.
     - medium
     - The bound is the budget's 2.0 ns, given once in :doc:`timing_budget`, the report traces the pad input of the IDDRX1F, and the rows name the handshake payload, answer and status registers, which keep their names in synthesis.
     - ``tests/flow/test_crossing_report.py`` (the committed BCR bound against the budget row, named destinations between ``spi_sck`` and ``clk_core``), and the BCR route of 0.05 ns with every crossing covered in ``runs/030-reset-trial.md`` and the release 1.4 run.
   * - LR-33
     - After an ``ALIGN_DELAY`` or ``ORBIT_LENGTH`` change the column index jumps, and each bank engine stopped the event it was deciding at the first column that did not follow, without a seam and without a close. The jets it had already sent stayed in the sorter and the sums, and the next record sent carried them as its own (up to 99 jets and HT code 255 in a record whose towers were all zero).
     - high
     - An engine keeps an event open from its first decision until its column 63 is taken. A column that does not follow an open event ends it with a close marked as a drop, at which the sorter and the sums empty themselves and leave their outputs as they are.
     - ``tb/unit/bank_engine`` (breaks by a skipped column, a column 0, a repeated column, a missing column 63 and a low valid, each giving one drop close, and breaks before column 8, by a core reset and by a restarted pass count giving none), ``tb/unit/lanes`` (dropped events of up to 108 jets before exact events in the sorter and the sums, a drop two BCs after a close, and the two planted bugs of ``mutants.py``), and the top-level scenarios ``align_live`` and ``align_live_edge`` (``ALIGN_DELAY`` 10 to 48 and 48 to 12 with the outputs on, while events with jets decided before the write are read, the next records compared bit for bit). ``align_live`` fails on release 1.4 in both directions.
   * - LR-34
     - No document said that the links must start after the BCRs. A link that delivers entries on an orbit of its own before the board's first BCR can set the column index, and every link then stays zeroed until a core reset.
     - medium
     - Step 5 of the bring-up in :doc:`handoff` says to start the links after the BCRs, and that before the board's first BCR a link must be silent or count on the orbit of the BCRs. The design relies on this rule, because taking the index only from reads of the current orbit (LR-35) does not keep out an entry counted on another orbit before the first BCR (:doc:`spec`, Alignment).
     - ``restart_power`` runs power-ups whose sources count on the orbit of the BCRs. No run starts a source on another count before the first BCR.
   * - LR-35
     - After an ``ORBIT_LENGTH`` change the column index could be set by an entry of another orbit. In the first ``ALIGN_DELAY`` BCs of an orbit the read point names counts of the previous orbit, and after a shorter orbit those counts hold entries sent 40 BC before the data due, which pass the bunch check on the new count. Every later entry then disagreed with the index, and every link stayed zeroed until a core reset.
     - high
     - The index is taken only from an accepted entry read at BCN ``ALIGN_DELAY`` or later, where the read point does not wrap. A flag follows each send count to the check and marks such a read.
     - The top-level scenarios ``orbit_live`` (1,000 to 960 BC, landing in BCN 5 or 6 of the first short orbit), ``orbit_live_early`` (landing at BCN 992 or 993 of the last long orbit, with the BCR error that follows) and ``orbit_live_longer`` (960 to 1,000 BC at ``ALIGN_DELAY`` 48), each failing on release 1.5 with every link zeroed from the first event after the change, and the restart scenarios, whose classes follow the rule.
   * - LR-36
     - The specification and the interface row on ``ALIGN_DELAY`` writes said that the event being read at a change is never sent. A write that moves the read point back before that event's column 0 makes the core read it again, and it is sent with every link zeroed.
     - low
     - Both documents give the exception: the event is read again and sent with every link zeroed when the core has taken the index again by the read of its column 0.
     - The top-level scenario ``align_reread`` (``ALIGN_DELAY`` 10 to 22 and 22 to 44 with the outputs on, landing in columns 3 and 4 of an event, so that column 63 of the event before is read again before its record is latched and while record BC 1 leaves): the event before exact at the old latency, the event read again equal to its zeroed copy, later records exact. It fails on release 1.5 and on commit 4563ebc with the record of the event before missing or wrong from jet 8 on. ``orbit_live_cut`` covers an ``ORBIT_LENGTH`` write that lands while a record leaves.
   * - LR-37
     - A close that sends nothing restarted the record builder. After an ``ORBIT_LENGTH`` write that lands at BCN 980 of a 1,000 BC orbit, a read of the previous orbit presented its own column 63 while the core had no index, and the close it gave cut the record on the wire from record BC 4 on, with a bad CRC-16. An ``ALIGN_DELAY`` raise of less than 24 BC early in an event reads column 63 of the event before again on the current orbit, and the second close dropped or cut that event's record.
     - high
     - The record builder opens a record only at a complete close, and a simulation assertion checks that two complete closes are never within a record. An accepted entry gives the presented column only when it may set the index, so a read of another orbit or one in flight leaves the core on its own count.
     - The top-level scenarios ``orbit_live_cut`` (the write landing at BCN 980 or 981 while the record of the event before leaves) and ``align_reread`` (``ALIGN_DELAY`` 10 to 22 and 22 to 44 landing in columns 3 and 4, the second close before the latch and while record BC 1 leaves), both failing on commit ``4563ebc`` and on release 1.5.
