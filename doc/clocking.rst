Clock and reset plan
====================

Every clock of the board except the SPI clock comes from one PLL that runs
from the 40 MHz bunch clock. The bunch clock enters on the right-side GPLL
input pair, and the PLL feeds back its own core output, so ``clk_core`` is
phase-aligned with the bunch clock and every third ``clk_core`` edge is a BC
boundary.

PLL
---

The EHXPLLL runs its VCO at 480 MHz. Every output except CLKOS3 has its coarse
phase set to its divider less one and no fine phase, which is zero phase, so
their rising edges coincide every 25 ns. CLKOS3 starts one VCO cycle (2.08 ns,
90 degrees) later, and its phase then follows ``SDRAM_CAPTURE`` (see Read
capture phase below).

=========  =======  ===============  ======  =======================================
Output     Divider  Frequency        Phase   Use
=========  =======  ===============  ======  =======================================
CLKI       1        40 MHz           \-      ``bunch_clk`` pin
CLKFB      3        \-               \-      fed from CLKOP
CLKOP      4        120 MHz          0       ``clk_core``
CLKOS      2        240 MHz          0       ``eclk_tx`` through ECLKSYNCB
CLKOS2     3        160 MHz          0       ``clk_capture``
CLKOS3     4        120 MHz          90      ``clk_read``, SDRAM read data capture, phase adjustable
=========  =======  ===============  ======  =======================================

The right-side ECLKSYNC accepts only CLKOP and CLKOS of the URC and LRC PLLs.
The 240 MHz edge clock is therefore CLKOS, and the bunch clock must enter on
the URC_GPLL0 or LRC_GPLL0 pair (see :doc:`pinout`). An edge clock from CLKOS2
would need fabric routing and an override option that the release flow never
uses.

Clocks
------

=============  =========  ===============================  ==========================================
Clock          Frequency  Source                           Drives
=============  =========  ===============================  ==========================================
bunch_clk      40 MHz     LVDS pin                         PLL reference only
clk_core       120 MHz    PLL CLKOP                        column feed, engines, lanes, sorter, sums, record builder, registers, SDRAM, BCR sampling
clk_capture    160 MHz    PLL CLKOS2                       100 link lines (IDDRX1F), link receivers
eclk_tx        240 MHz    PLL CLKOS through ECLKSYNCB      ODDRX2F of the output link
clk_tx         120 MHz    CLKDIVF (divide by 2) of eclk    output link gearboxes and its word register
clk_read       120 MHz    PLL CLKOS3, adjustable phase     SDRAM read data capture registers
spi_sck        20 MHz     pin, assumed maximum             SPI slave
=============  =========  ===============================  ==========================================

The LPF constrains ``bunch_clk`` at 40 MHz and ``spi_sck`` at 20 MHz.
nextpnr derives the PLL outputs from the PLL parameters and the divided clock
from CLKDIVF. It does not time paths between two PLL outputs, so every path
between two clocks is designed as a crossing and its routed delay is checked by
``scripts/crossing_report.py`` against the bound in the table below.

Crossings
---------

============================  ===================  ===================================================  ==============================
From                          To                   Method                                               Bound on the routed delay
============================  ===================  ===================================================  ==============================
clk_capture                   clk_core             alignment buffer EBR, written by link frame, read    none (EBR ports), read more than
                                                   on the bunch schedule                                33 ns after the write when
                                                                                                        ``ALIGN_DELAY`` follows the
                                                                                                        arrival rule
clk_capture                   clk_core             send count of the arrival monitor, toggle            below 16.6 ns (two ``clk_core``
                                                   handshake with stable payload                        periods)
clk_core                      clk_capture          orbit length and retrain command, toggle handshake   payload stable 2 cycles before
                                                   with stable payload                                  the toggle, so below 12.5 ns
clk_capture                   clk_core             receiver status, 2-flop synchronizers                below 8.3 ns (one ``clk_core``
                                                                                                        period)
clk_core                      clk_capture          acknowledge and reset count of the arrival monitor,  below 12.5 ns
                                                   2-flop synchronizers
bcr pin                       clk_core             input register, budgeted against ``bunch_clk``       see :doc:`timing_budget`,
                                                                                                        Bunch counter reset
clk_core                      clk_tx               output word, taken on the falling ``clk_tx`` edge    below 2.9 ns
                                                   at the corrected phase
clk_core                      clk_tx               gearbox reset, 2-flop synchronizer                   none (reset)
clk_tx                        clk_core             phase measurement toggle, sampled on both            0.3 ns to 2.5 ns
                                                   ``clk_core`` edges
spi_sck                       clk_core             toggle handshake, payload (access address, write     below 16.6 ns (two ``clk_core``
                                                   data, command and epoch) held stable                 periods before the toggle)
clk_read                      clk_core             SDRAM read data, taken on the ``clk_core`` edge      below 2.0 ns
                                                   3.1 to 7.3 ns after the capture edge
clk_core                      spi_sck              acknowledge toggle and its answer (read data,        below 25 ns
                                                   status and epoch), held stable
PLL lock and domain resets    spi_sck              2-flop synchronizers on ``spi_sck``                  none (levels)
clk_core                      spi_sck              PLL loss count in Gray code, 2-flop synchronizers    below 25 ns
PLL lock                      clk_core             PLL loss flag, asynchronous set, synchronized        none (level)
                                                   before use
spi_cs_n falling edge         spi_sck              frame start flag, set by chip select and read on     below 25 ns (host's chip select
                                                   the first ``spi_sck`` edge                           setup, assumed)
PLL lock                      every domain         asynchronous assert, synchronized release, then      none (reset recovery is timed)
                                                   two flops that assert the copy for logic on the
                                                   clock
============================  ===================  ===================================================  ==============================

The bounds involving ``clk_tx`` follow from the designed phase, at which
``clk_tx`` rises with ``clk_core``. The skew between the CLKOP global net and
the CLKDIVF output is assumed to lie between 0.6 ns early and 1.0 ns late for
``clk_tx``, with 0.4 ns clock-to-output and 0.2 ns setup. Every bound is a
routed delay without the clock-to-output time.

The skew stays an assumed figure because the routed results do not contain
it. nextpnr's ECP5 timing model gives the global buffer (DCCA) no delay and
writes a delay of 0 from every global buffer to every clock pin in the SDF.
EHXPLLL, ECLKSYNCB, TRELLIS_ECLKBUF and CLKDIVF have no delay arcs at all, and
the hops between them carry flat values (150 ps from a PLL output or from
CLKDIVF to the next clock cell) that do not depend on the placement. The
timing report does not time paths between the PLL outputs and gives no skew
either. In a routed run of the whole design, all 50,862 clock pins fed by a
global buffer read 0.00 ns in the SDF. ``scripts/crossing_report.py`` prints
this spread with every report, so that you can see when a tool version starts
to provide clock arrival, and keeps the assumed skew in the bounds until then.

* The output word is launched on a rising ``clk_core`` edge and taken on the
  falling ``clk_tx`` edge 4.17 ns later, so it must arrive within
  4.17 - 0.6 - 0.4 - 0.2 = 2.9 ns. Its hold margin is about 4 ns, so a short
  route is harmless. The word then moves to a rising ``clk_tx`` register.
* The SDRAM read data leave their ``clk_read`` capture register on the edge
  set by ``SDRAM_CAPTURE`` and are taken on the ``clk_core`` edge that follows
  by 12 to 28 phase steps (3.1 to 7.3 ns). That is the rising edge for phases 4
  to 20 and the falling edge for the others, and a falling-edge register
  passes its word to the rising edge half a period later. The skew between the
  CLKOS3 and CLKOP global nets is assumed to lie within 0.5 ns either way, so
  the data must arrive within 3.1 - 0.5 - 0.4 - 0.2 = 2.0 ns. The next capture
  edge follows the taking edge by at least 1.0 ns, which covers the skew for
  hold.
* The phase toggle is sampled by both ``clk_core`` edges, one of them
  coincident with the toggle's launch at either phase. The coincident sample
  must see the old value, which needs at least 0.3 ns of routing when
  ``clk_tx`` is 0.6 ns early, and the other sample has half a period, which
  allows 4.17 - 1.0 - 0.4 - 0.2 = 2.5 ns.

Hold inside a clock domain
--------------------------

nextpnr-ecp5 checks hold after routing on every path whose launch and capture
are on the same clock edge, or on clocks related through one common driver,
with the hold times of the flip-flops, block RAMs and distributed RAMs from
the Trellis database. It prints ``N Hold/min time violations`` only when N is
above zero, so the timing summary (``scripts/timing_summary.py``) marks hold
as checked only for a nextpnr version known to run this check and only when
the log holds the post-route path reports and the Fmax lines. The design
``tests/cases/flow/hold`` shows the check at work: a capture register whose
clock runs through a LUT on fabric routing gives four violations.

The check rests on nextpnr's model, which gives every global clock net zero
delay. Within a domain on a global clock there is therefore no clock skew, and
since the smallest clock-to-output in the database (328 ps) is above the
largest hold time (323 ps), no such path can fail. The I/O cell registers
have fixed figures in nextpnr (hold 0), routes use their maximum delay for
the early analysis too, and only one corner is analysed. A clock taken
through a LUT and then onto a global buffer shows no violation, because the
route into the buffer is not counted (the ``global`` design of the same
case). Paths between unrelated clocks and from pins are not part of this
check. The crossing report bounds their minimum routed delays.

Read capture phase
------------------

The SDRAM read data are captured on ``clk_read``, and you move its phase with
``SDRAM_CAPTURE`` (see :doc:`interface`) to suit the board's delays. The PLL is
built with ``DPHASE_SOURCE`` enabled and PHASESEL at CLKOS3, so only CLKOS3
moves. Each pulse on PHASESTEP moves it by one phase step, 45 degrees of the
480 MHz VCO (0.26 ns), on the falling edge of the pulse, and PHASEDIR gives the
direction. A pulse on PHASELOADREG returns the output to its static phase. The
ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide describes these
ports in its section on dynamic phase adjustment. The guide's text was not at
hand for this design, so the following points are assumptions of the design
and of the PLL model in ``sim/primitives``, to be confirmed against the guide:

* PHASESEL 10 selects CLKOS3, and PHASEDIR 0 delays the output while 1
  advances it.
* 32 steps turn the 120 MHz output through one whole period, so every phase of
  ``clk_core`` can be reached.
* PHASESEL and PHASEDIR must be stable while PHASESTEP is high, and PHASESTEP
  and PHASELOADREG must stay high and low for at least four VCO cycles.
* A PLL relock returns every output to its static phase.

A stepper in ``clk_core`` drives the port. It sets the direction, waits four
cycles, holds PHASESTEP high for four cycles and low for four, so a step takes
12 cycles (0.1 us), which is four times the assumed minimum. It takes the
shorter way round, so no move exceeds 16 steps (1.6 us). After every core
reset, which every PLL relock causes, it pulses PHASELOADREG, takes the
static phase as its position and steps to ``SDRAM_CAPTURE`` again. The load
makes the position true also after a core reset without a relock.

Transmitter phase
-----------------

CLKDIVF starts dividing on the first ``eclk_tx`` edge after its reset is
released, so ``clk_tx`` comes up either in phase with ``clk_core`` or 4.17 ns
later. The release comes from fabric logic, so which one occurs depends on the
routing and cannot be fixed by design. The phase is therefore measured after
every lock and every transmitter reset, and corrected to the designed phase
(in phase with ``clk_core``):

1. ECLKSYNCB is stopped and CLKDIVF and the ODDRX2F gearboxes are held in
   reset for 16 cycles.
2. CLKDIVF is released, and 8 cycles later the edge clock is started again.
3. The toggle on ``clk_tx`` is sampled on both ``clk_core`` edges for 20
   cycles. At least 16 equal samples mean phase 0, and at least 16 unequal
   samples mean 4.17 ns.
4. At 4.17 ns, ALIGNWD is pulsed, which slips the divider by one ``eclk_tx``
   cycle, and the measurement is repeated.
5. At phase 0, the gearboxes are released and ``TX_PHASE.phase_correct`` is set.

The transmitter domain stays in reset until the phase is correct. A record
always starts on the designed ``clk_tx`` edge, so the output bit position of a
record does not depend on the divider's start.

Handshakes under reset
----------------------

A toggle handshake carries each register access from ``spi_sck`` to
``clk_core`` and each command from ``clk_core`` to ``clk_capture``. These rules
hold when either side is reset alone:

* Request toggles and their payloads are never reset by chip select or by the
  sending domain's reset. They take their initial value at configuration only.
  A sender reset therefore never turns a toggle back and never creates a
  transfer.
* After a reset, a sender waits until the acknowledge equals the request
  before it starts another transfer.
* On release from its reset, the register access receiver loads its seen flag
  from the synchronized request. A request that was pending at the reset is
  then answered as ABORTED and never performed. The link command receiver
  instead holds a pending command over its reset and performs it once after
  the release, because a retrain requested during a capture reset must still
  happen.
* Every acknowledge carries the receiver's reset count. The sender compares it
  with the count at the start of the access, and a difference reports
  ABORTED.
* A receiver in reset neither performs nor acknowledges an access. The SPI
  slave reads the receiver's reset state through a synchronizer and refuses
  the access with IN_RESET instead of waiting.

SPI slave
---------

The SPI frame logic is reset by chip select and by the board reset pin only,
never by PLL lock. PLL lock and the reset state of each domain are brought into
``spi_sck`` through 2-flop synchronizers and read in ``STATUS``. You can
therefore read ``STATUS`` while the bunch clock is lost, and a frame that
starts in the first ``spi_sck`` cycle after relock decodes from its first bit.

Reset sequence
--------------

=============  =========================================================================  =============================================
Domain         Asserted by                                                                Released
=============  =========================================================================  =============================================
clk_core       board reset, PLL unlocked, ``RESET_CONTROL`` bit 0, default table written  on ``clk_core``, 5 flops after the cause ends
core config    board reset                                                                on ``clk_core``, 4 flops after the cause ends
clk_capture l  board reset, PLL unlocked, ``RESET_CONTROL`` bit 2 + l                     on ``clk_capture``
clk_tx         board reset, PLL unlocked, ``RESET_CONTROL`` bit 1, phase not yet correct  on ``clk_tx``
spi_sck        board reset, ``spi_cs_n`` high                                             at the first ``spi_sck`` edge of a frame
=============  =========================================================================  =============================================

Every reset is asserted asynchronously and released synchronously in its own
domain. A register that takes a reset as data or as an enable must see its
assertion in the same cycle as every other register of the domain, otherwise a
reset that lands beside an edge can leave a write half done. The core, core
configuration, alignment and capture resets therefore pass through two more
flops, which assert them on the clock as well, and only the SPI status
synchronizers and the status lights take the asynchronously asserted level.
The crossing report traces every asynchronously asserted register in the
synthesized netlist and fails where one reaches the data or enable of a
register that it does not clear. Registers on ``spi_sck`` are not traced,
because that clock runs only inside a frame, and chip select and the board
reset change their state between frames. The core reset leaves its synchronizer
through one more flop per region (column feed, each engine with its lanes,
sorter, sums, record builder, control unit, link receivers), so every region
has a short reset net and all of them assert and release in the same cycle. After the PLL locks, the core waits for a BCR
before it runs, and the outputs stay quiet until the core has read a column 0
after that BCR.
