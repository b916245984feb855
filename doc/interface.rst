Ports, registers and host access
================================

You reach the board through its pins and, from the host, through an SPI slave
that gives access to 32-bit registers and memories in a 24-bit address space.
Pin locations are in :doc:`pinout`. The data formats of the links and the
record are in :doc:`spec`.

Top-level ports
---------------

==================  =====  =====  ========  =======================================
Port                Dir    Width  Standard  Function
==================  =====  =====  ========  =======================================
bunch_clk           in     1      LVDS      40 MHz bunch clock, PLL reference
bcr                 in     1      LVDS      Bunch counter reset, one BC wide, synchronous to ``bunch_clk``
link0_data          in     24     LVCMOS25  Link 0 data lines, 160 Mb/s
link0_frame         in     1      LVCMOS25  Link 0 frame line (1, 1, 0, parity)
link1_data ...      in     24     LVCMOS25  Links 1 to 3 likewise
link1_frame ...     in     1      LVCMOS25
tx_data             out    6      LVDS      Output link data pairs, 480 Mb/s
tx_clk              out    1      LVDS      Forwarded 240 MHz clock
sdram_clk           out    1      LVCMOS33  SDRAM clock, 120 MHz
sdram_cke           out    1      LVCMOS33  SDRAM clock enable
sdram_cs_n          out    1      LVCMOS33  SDRAM chip select
sdram_ras_n         out    1      LVCMOS33  SDRAM command
sdram_cas_n         out    1      LVCMOS33  SDRAM command
sdram_we_n          out    1      LVCMOS33  SDRAM command
sdram_ba            out    2      LVCMOS33  SDRAM bank address
sdram_a             out    13     LVCMOS33  SDRAM address
sdram_dqm           out    2      LVCMOS33  SDRAM byte masks
sdram_dq            inout  16     LVCMOS33  SDRAM data
spi_sck             in     1      LVCMOS33  SPI clock from the host, up to 20 MHz
spi_cs_n            in     1      LVCMOS33  SPI chip select, active low
spi_mosi            in     1      LVCMOS33  SPI data from the host
spi_miso            out    1      LVCMOS33  SPI data to the host, driven while ``spi_cs_n`` is low
board_rst_n         in     1      LVCMOS33  Board reset, active low, resets every domain
status_led          out    3      LVCMOS33  0: PLL locked, 1: running, 2: link error seen (see below)
flash_cs_n          out    1      LVCMOS33  Configuration flash chip select, held high once the image runs
==================  =====  =====  ========  =======================================

``status_led`` bit 2 is lit once a link has been zeroed while the core runs,
including the zeroing while the links train after a start, and is cleared by a
core reset. Bits 1 and 2 are dark while the core is in reset, also while the
bunch clock is lost.

SPI frame
---------

The slave uses SPI mode 0 (data sampled on the rising edge of ``spi_sck``,
changed on the falling edge), most significant bit first. Every access is one
frame of 80 clocks with ``spi_cs_n`` low.

=======  ====  ======================  ======================
Field    Bits  Write frame             Read frame
=======  ====  ======================  ======================
1        8     Command 0x80            Command 0x00
2        24    Address                 Address
3        32    Data from the host      Turnaround (8 bits)
4        8     Turnaround              Data to the host (32 bits)
5        8     Status to the host      Status to the host
=======  ====  ======================  ======================

A write is launched after its last data bit and a read after its last address
bit. The turnaround gives the access 8 clocks (400 ns at 20 MHz) to complete. A
frame that ends early performs no access when it ends before the launch point,
and it performs its access but loses the status when it ends after it.

======  ================  ===========================================================
Code    Name              Meaning
======  ================  ===========================================================
0x01    OK                Performed
0x02    IN_RESET          Refused, the target domain is in reset
0x03    TIMEOUT           Not acknowledged within the frame, it may still be performed
0x04    ABORTED           A reset of the target overlapped the access, which was not performed
0x05    BAD_ADDRESS       Refused, no register at that address
0x06    BAD_COMMAND       Refused, unknown command
0x07    BUSY              Refused, the previous access has not been acknowledged yet
======  ================  ===========================================================

Codes 0x00 and 0xFF are never sent, so a floating or stuck ``spi_miso`` never
reads as OK. After a TIMEOUT, the slave refuses accesses with BUSY until the
outstanding one is acknowledged, and you can read ``STATUS`` to see why. A
refusal with BUSY leaves the outstanding access's TIMEOUT in ``STATUS`` bits
15:8.

Registers
---------

Addresses 0x000000 to 0x00000F belong to the SPI clock domain, so they answer
while the PLL is unlocked or the core is in reset. Of these, 0x000000 to
0x000004 hold registers, and an access to 0x000005 to 0x00000F answers
BAD_ADDRESS from the SPI slave itself. These local accesses never reach the
core and leave the status of the last core access in ``STATUS`` unchanged.
Every other address is in the core domain and crosses by a toggle handshake (see :doc:`clocking`). Unused bits
read as 0 and ignore writes. A write to a read-only register answers
BAD_ADDRESS, except for ``RUN_STATUS``, where any write clears the BCR error,
and ``LINK_ARRIVAL`` (access RC), where any write clears that link's figures.
Register values are stored as written, without a range check, so keep
``ALIGN_DELAY``, ``ORBIT_LENGTH`` and the event counts inside their ranges.
Configuration registers keep their values over a core reset and return to
their reset values only on a board reset, which also writes the default
calibration table again and holds the core in reset for the 2.1 us that this
takes. Reads of ``LINK_RETRAIN``, of ``OUTPUT_SPY`` words 14 and 15 and of
``CALIBRATION`` entries 176 to 255 answer OK with a value that is free.

==========  ====================  ======  ============  ==================================================
Address     Name                  Access  Reset         Fields
==========  ====================  ======  ============  ==================================================
0x000000    ID                    RO      0x544D4801    Board identifier, the same in every release
0x000001    STATUS                RO      \-            0: PLL locked, 1: core in reset, 2: transmitter in reset, 3 to 6: capture link 0 to 3 in reset, 15:8: status of the last core access
0x000002    RESET_CONTROL         RW      0x0           0: hold core reset, 1: hold transmitter reset, 2 to 5: hold capture reset of link 0 to 3
0x000003    PLL_LOSSES            RO      0             15:0, times the PLL has lost lock since the board reset, saturating
0x000004    VERSION               RO      0x00000106    15:8: release major number, 7:0: release minor number
0x000010    CONTROL               RW      0x12          0: playback, 1: recorder enable, 2: recorder freeze, 3: spy arm (write 1, reads 0), 4: output enable
0x000011    RUN_STATUS            RO      0x0           0: running, 1: BCR error (sticky, cleared by writing ``RUN_STATUS``), 5:2: link zeroed, 9:6: link locked, 10: ``clk_tx`` phase correct, 11: spy capture done, 12: record tag mismatch (internal error, sticky until a core reset)
0x000012    ORBIT_LENGTH          RW      3564          11:0, BCs per orbit. ``ORBIT_LENGTH mod 128`` must be 0 or at least ``ALIGN_DELAY``
0x000013    ALIGN_DELAY           RW      10            5:0, read delay in BC, 7 to 48
0x000014    SEED_THRESHOLD        RW      4             7:0, GeV
0x000015    HT_THRESHOLD          RW      30            11:0, GeV
0x000016    PLAYBACK_EVENTS       RW      32            5:0, 1 to 32
0x000017    SPY_EVENTS            RW      32            5:0, 1 to 32
0x000018    LINK_RETRAIN          WO      \-            3:0, write 1 to retrain link 0 to 3
0x000019    BCR_ERRORS            RO      0             15:0, off-schedule BCRs since the last core reset, saturating
0x00001A    CENTRAL_BAND          RW      22            4:0, half-width of the central band in rows, 1 to 22
0x00001B    CENTRAL_THRESHOLD     RW      30            11:0, GeV
0x000020+l  LINK_STATUS           RO      \-            0: locked, 1: zeroed, 2: frame found, 3: all lines converged, 12:8: lines idle, 31:16: retrain count. A capture reset clears the retrain count, and a retrain command held over the reset counts once
0x000024+l  LINK_PARITY_ERRORS    RO      0             Count of failing BCs, saturating
0x000028+l  LINK_CRC_ERRORS       RO      0             Count of failing blocks, saturating
0x00002C+l  LINK_ARRIVAL          RC      \-            7:0: earliest arrival, 15:8: latest arrival, in BC, 31: figures valid. A write clears them
0x000030    RECORD_COUNT          RO      0             Records sent since the last core reset
0x000031    TX_PHASE              RO      \-            0: phase correct, 1: measured phase, 15:8: corrections since reset
0x000040    RECORDER_POINTER      RO      0             19:0, index of the next record to be written
0x000041    RECORDER_WRAPS        RO      0             Times the ring has wrapped
0x000042    SDRAM_ADDRESS         RW      0             23:0, word address of the next ``SDRAM_DATA`` access
0x000043    SDRAM_DATA            RW      \-            15:0, the word at ``SDRAM_ADDRESS``, which then increments. A read returns the word fetched when ``SDRAM_ADDRESS`` was written or at the previous ``SDRAM_DATA`` access, and does not see a later recorder write of it. A write stores the word there
0x000044    SDRAM_CAPTURE         RW      0x108         4:0: read capture phase in 1/32 of the ``clk_core`` period (0.26 ns), 9:8: read capture cycle, 31: phase moving (read only)
0x000050    OUTPUT_SPY_POINTER    RO      0             3:0, slot of the next record in the output spy
0x001000    CALIBRATION           RW      default       Entry ``n`` (``4 r + g``): 0x001000 + 2n holds ``c0`` in 11:0 and ``c1`` in 23:12, 0x001001 + 2n holds ``c2`` in 11:0. A read returns the entry that the lanes use, so a ``c0``, ``c1`` word reads back its new value only after its ``c2`` write
0x010000    PLAYBACK              RW      \-            Address bits 14:13 link, 12:8 event, 7:2 column, 1:0 word
0x020000    INPUT_SPY             RO      \-            Same layout as PLAYBACK
0x030000    OUTPUT_SPY            RO      \-            Address bits 7:4 slot, 3:0 word 0 to 13
==========  ====================  ======  ============  ==================================================

``PLL_LOSSES`` is counted on ``clk_core`` within four cycles after the PLL's
outputs run again. While the bunch clock is lost, the count can therefore
still leave out the loss in progress, and ``STATUS`` bit 0 reads 0.

The SDRAM read data are captured (3 + cycle) x 8.33 ns + phase x 0.26 ns after
the ``clk_core`` edge that launches the READ command from its I/O register. The
reset value 0x108 captures 35.4 ns after that edge, at the 90 degree static
phase of CLKOS3. A write of ``SDRAM_CAPTURE`` moves the phase one 0.26 ns step
at a time, about 0.1 us per step, and bit 31 reads 1 until the phase has
arrived. The register keeps its value over a core reset, and after every core
reset and every PLL relock the phase is moved to it again from the static
phase, with bit 31 set meanwhile.

Word ``w`` (0 to 2) of a playback or input spy column holds towers ``4 w`` to
``4 w + 3`` of the link, tower ``4 w + i`` in bits ``8 i + 7`` to ``8 i``. Word 3
reads as 0. Word ``w`` of an output spy slot holds record bits ``32 w`` to
``32 w + 31``. A calibration entry is written into all sixteen lanes when its
second word (``c2``) is written.

Link arrival
------------

Each receiver measures how late its columns reach the core, so that you can
set ``ALIGN_DELAY`` from measured figures. For a column that the receiver
writes into its alignment buffer with the good mark, the arrival in BC is

``a = (n - s) mod ORBIT_LENGTH``

where ``s = (b + c) mod ORBIT_LENGTH`` is the column's send count from its
frame fields, and ``n`` is the BCN of the ``clk_core`` cycle in which the core
learns of the write. That cycle begins more than 2 and at most 4 ``clk_core``
periods after the ``clk_capture`` edge that writes word 0 of the entry, which
is the write that sets the good mark. The send count crosses to the core by a
toggle handshake that takes one column at a time, so about one column in every
two or three BCs is measured. Columns are measured only while
``RUN_STATUS.running`` is set.

``LINK_ARRIVAL`` holds the earliest and latest arrival measured since its last
clear, with arrivals above 255 counted as 255. Bit 31 is set by the first
measurement. A write of any value to a link's ``LINK_ARRIVAL`` clears that
link's figures at once, and a core reset clears those of every link. Cleared
fields read 0.

The core reads word 0 of the entry with send count ``s`` at the ``clk_core``
edge that ends the first cycle of BC ``(s + ALIGN_DELAY) mod ORBIT_LENGTH``,
and words 1 and 2 at the next two edges (see the specification's Alignment
section). Word 0 is written one BC after words 1 and 2. A column is therefore
read in time when

``a <= ALIGN_DELAY - 1``

because the core then learned of the write in BC ``s + ALIGN_DELAY - 1`` or
earlier. The learning cycle began at least one ``clk_core`` period before BC
``s + ALIGN_DELAY``, and the write more than two periods before that, which
puts the write more than 4 periods (33 ns) ahead of the read. At
``a = ALIGN_DELAY`` the write is only known to come more than one period
(8.3 ns) ahead of the read, which the design does not rely on.

The arrival also tells you the cable delay. Let ``d`` be the time from the
start of the source's send BC to the first bit of the column at the link's
frame line pin. The receiver writes word 0 between 168 and 175 ns after that
bit reaches the pin, depending on the sample phase of the frame line, and the
core learns of the write 17 to 33 ns later. The board count runs one BC behind
the source's count, because it starts in the BC after the BCR pulse (see the
specification's Latency section). The arrival is therefore
``floor((d + p) / 25 ns) - 1`` with ``p`` between 185 and 208 ns, and every
figure lies within one BC of ``d / 25 ns + 6.35``. A link with no cable delay
reads 6 or 7, and each further 25 ns of cable adds one.

Where requests meet
-------------------

==============================================  ===============================================================
Case                                            Outcome
==============================================  ===============================================================
Host read of the SDRAM word being written       Host reads are served between recorder bursts. A word is fetched when ``SDRAM_ADDRESS`` is written and at each ``SDRAM_DATA`` access, and a read returns the word as fetched, so it does not see a recorder write that comes later. Records can mix old and new words, so freeze the ring before you write ``SDRAM_ADDRESS``.
Host write of ``SDRAM_DATA`` while recording    The write finishes when a one-word buffer takes the word, and the SDRAM is written between recorder bursts, before any later host read. A word inside the ring keeps the host's value until the recorder next writes that slot, so write inside the ring only while it is frozen. Words 0xFFFFF0 to 0xFFFFFF lie above the ring and are never written by the recorder.
``SDRAM_DATA`` read while the phase moves       The read waits until bit 31 of ``SDRAM_CAPTURE`` is 0, and a word fetched ahead before the ``SDRAM_CAPTURE`` write is fetched again, so every read that follows the write's acknowledge returns a word captured at the new setting. A move takes at most 1.6 us and ends before a 20 MHz host can launch its next read, but the move after a core reset can make a read answer TIMEOUT, so poll bit 31 first. Writes do not wait.
Host write to playback during playback          The write lands between two column reads. The column read in the same cycle gets the old word or the new word, and the order is free.
Host read of the input spy during a capture     Returns the word as stored, which can belong to the capture in progress.
Threshold or band write during an event         ``SEED_THRESHOLD``, ``HT_THRESHOLD``, ``CENTRAL_BAND`` and ``CENTRAL_THRESHOLD`` are sampled when column 0 of an event enters the engines. A write applies to the first event whose column 0 enters after the write's acknowledge, at full rate too. The events already inside keep the values they sampled, so no event mixes old and new values, and the seam jets of an event are judged with its own values after the next event has started.
``ALIGN_DELAY`` or ``ORBIT_LENGTH`` write        ``ALIGN_DELAY`` takes effect at once and ``ORBIT_LENGTH`` one ``clk_core`` cycle after the write. The event being read at the change is not sent, unless the new read point lies before its column 0 and the core has taken the index again by the read of that column 0. The core then reads that event again and sends it with every link zeroed. Every event read whole before the change is sent as usual, also when its last columns are read again. The core follows the link column index again from the next accepted entry read at BCN ``ALIGN_DELAY`` or later. Change them with the outputs disabled, because the latency moves with ``ALIGN_DELAY``.
Calibration write during an event               The lane uses the old or the new entry for a jet calibrated in the same cycle, and the order is free. Load the table with the outputs disabled.
Access to a domain in reset                     Refused with IN_RESET, with no effect.
Access while ``clk_core`` is stopped            ``clk_core`` stops only when the PLL unlocks, which resets the core. The access in flight is not performed, and later accesses answer IN_RESET until the core leaves reset (see :doc:`clocking`, Handshakes under reset).
Reset of the core during an access              ABORTED. The access was not performed.
``SDRAM_DATA`` before the SDRAM's power-up       The access waits for the sequence. It answers TIMEOUT, later accesses answer BUSY, and it is performed when the sequence ends.
Retrain command to a link in capture reset      The command is held in the handshake and performed after the reset is released.
==============================================  ===============================================================

Procedures
----------

Read ``VERSION`` first. It answers without the PLL and tells you which release
the board runs, and with it the record layout: the central fields (record bits
47 to 70) are zero in release 1.0 and filled from release 1.1 on. Releases 1.0
and 1.1 have no ``VERSION`` and answer BAD_ADDRESS. ``ID`` reads 0x544D4801 in
every release and only tells you that the board answers.

To run from the links, hold ``RESET_CONTROL`` at 0, wait for ``STATUS`` bit 0,
set ``ORBIT_LENGTH`` and ``ALIGN_DELAY``, and wait for ``RUN_STATUS.running``
after the next BCR. Each ``LINK_STATUS.locked`` rises once its link has
trained.

To set ``ALIGN_DELAY`` from the arrival figures:

#. Run from the links as above, with any ``ALIGN_DELAY`` from 7 to 48. The
   arrival does not depend on it.
#. Wait until ``RUN_STATUS.running`` and ``LINK_STATUS.locked`` of all four
   links are set, and note each link's retrain count.
#. Write 0 to ``LINK_ARRIVAL`` of every link to clear the figures.
#. Wait at least 100 us (60 events), then read ``LINK_ARRIVAL`` of every link.
   Bit 31 must be set, and ``LINK_STATUS`` must still show the link locked
   with the same retrain count. Otherwise start again from step 2.
#. Take ``L``, the largest latest arrival (bits 15:8) of the four links, and
   set ``ALIGN_DELAY`` to ``L + 1``, or to 7 when ``L + 1`` is below 7. When
   ``L + 1`` is above 48, the latest link cannot be aligned, and you must
   shorten its cable delay instead.
#. Clear ``CONTROL.output_enable``, write ``ALIGN_DELAY``, and set
   ``CONTROL.output_enable`` again. The latency then follows the new
   ``ALIGN_DELAY`` as the specification's Latency section gives it.

When the earliest and latest figures of a link differ by more than one BC,
its timing moves, and you should repeat the measurement before you rely on
it.

To play back events, clear ``CONTROL.output_enable``, write the columns of up to
32 events into ``PLAYBACK`` for every link, write ``PLAYBACK_EVENTS``, and set
``CONTROL.playback`` and ``CONTROL.output_enable`` together. To capture, write
``SPY_EVENTS`` and write ``CONTROL`` with ``spy_arm`` set, then poll
``RUN_STATUS`` bit 11 and read ``INPUT_SPY`` and ``OUTPUT_SPY``.

To find the SDRAM read capture setting of a board, sweep every setting over a
pattern and take the centre of those that read it back:

1. Wait until the SDRAM has finished its power-up sequence, about 104 us after
   configuration or a board reset.
2. Set ``CONTROL.recorder_freeze``, keeping the other bits of ``CONTROL``.
3. Write ``SDRAM_ADDRESS`` with 0xFFFFF0, then write ``SDRAM_DATA`` eight times
   with 0x0000, 0xFFFF, 0x5555, 0xAAAA, 0x3333, 0xCCCC, 0x0F0F and 0xF0F0.
4. For each setting ``s`` from 0 to 127, write ``SDRAM_CAPTURE`` with
   ``s / 32``, rounded down, in the cycle field and ``s mod 32`` in the phase
   field, read ``SDRAM_CAPTURE`` until bit 31 is 0, write ``SDRAM_ADDRESS``
   with 0xFFFFF0 and read ``SDRAM_DATA`` eight times. The setting passes when
   every access answers OK and the eight words equal the pattern.
5. The passing settings form one run of consecutive ``s``. On a board within
   the SDRAM timing budget of :doc:`timing_budget` the run is at least 8
   settings long, and it is usually longer, because the data sheet's 5.9 ns
   eye is a worst case over parts and conditions. Write
   ``SDRAM_CAPTURE`` with the setting at the centre of the run, rounded down,
   and read it until bit 31 is 0.
6. Clear ``CONTROL.recorder_freeze``.

There are 128 settings, which cover a capture from 25.0 to 58.1 ns after the
READ command leaves the FPGA, so any round trip delay from the ``clk_core``
edge to the capture register between 0 and 25 ns has a passing run that
touches neither end. A sweep takes eleven SPI frames per setting, 1,408 frames
in all, or 5.6 ms at 20 MHz plus the host's gaps between frames. Consecutive
settings are one phase step apart, so the first poll of bit 31 normally reads
0. No passing setting, or a run that touches setting 0 or 127, means that the
round trip lies outside that range or that the pattern did not reach the SDRAM.
The pattern words lie above the ring, so the sweep never overwrites a record.

To read the SDRAM ring, set ``CONTROL.recorder_freeze`` before you write
``SDRAM_ADDRESS``, read ``RECORDER_POINTER`` and ``RECORDER_WRAPS``, write
``SDRAM_ADDRESS`` with ``24 i`` for record ``i``, and read ``SDRAM_DATA`` 24
times. Clear the freeze bit to resume recording. Records sent while the ring
was frozen are not recorded, and neither are records sent before the SDRAM has
finished its power-up sequence, about 104 us after configuration or a board
reset. A core reset alone does not repeat the sequence, and records are
recorded again right after it. Record 0 of the ring is the first record sent
after the sequence.
