External interface timing
=========================

Each external interface has a timing budget below. Figures marked *assumed*
come from neither a measurement nor the device data and must be confirmed on
the board. The internal clock crossings are bounded in :doc:`clocking`.

Backplane links
---------------

Each line carries 160 Mb/s, a bit of 6.25 ns, sampled twice per bit by an
IDDRX1F at 160 MHz behind a DELAYF. The phase loop centres every line on its
own eye, so the link-to-link and line-to-line skews do not enter the budget
except through the alignment rule.

=====================================  ============  ==============================
Item                                   Value         Note
=====================================  ============  ==============================
Bit period                             6.25 ns
Source jitter and duty cycle error     1.0 ns        assumed
IDDRX1F setup plus hold window         0.5 ns        assumed
Eye left for the loop                  4.75 ns
DELAYF range                           3.2 ns        128 taps of 25 ps, tap assumed
Half bit covered by one sample         3.125 ns      so any phase is reachable
Loop step                              25 ps         after 16 net votes
Intra-link skew                        below 1.5 ns  assumed, needed by the alignment rule
=====================================  ============  ==============================

A line that toggles at least once per BC casts a vote at least every BC, so the
loop moves one tap per 16 BC (400 ns) at the slowest. It can follow a drift of
60 ps/us, which is far faster than temperature drift.

Bunch counter reset
-------------------

``bcr`` is launched by the source on the bunch clock and sampled by
``clk_core``, which the PLL aligns with the bunch clock. The first ``clk_core``
edge after the arrival samples it in the IDDRX1F, whose output holds the sample
from the next edge on (cycle ``k`` of the specification's Alignment section).
Pass 0 of board count 0 starts at the edge after that, which is the start of
the next BC. The arrival must stay clear of the sampling edges, and the
crossing report holds the routed delay from the pin to the register to the
2.0 ns of the table below.

=====================================  ==============  ===============================
Item                                   Value           Note
=====================================  ==============  ===============================
Source clock to output                 1.0 to 3.0 ns   assumed
Board and input buffer delay           0.5 to 1.5 ns   assumed
Route from the pin to the register     below 2.0 ns    reported by the crossing report
Arrival at the register                1.5 to 6.5 ns   after the bunch clock edge
Hold margin at the 0 ns edge           1.3 ns          hold time 0.2 ns assumed
Setup margin at the 8.33 ns edge       1.6 ns          setup time 0.2 ns assumed
=====================================  ==============  ===============================

Output link
-----------

Every pair is driven by an ODDRX2F on ``eclk_tx`` in one bank, and the
forwarded clock comes from an identical ODDRX2F, so clock and data leave
edge-aligned. The receiver must delay its clock by a quarter period.

=====================================  ============  ==============================
Item                                   Value         Note
=====================================  ============  ==============================
Bit period                             2.08 ns       480 Mb/s
Pair-to-pair skew within the bank      0.2 ns        assumed
Clock-to-data skew                     0.2 ns        assumed
Transmitter jitter                     0.2 ns        assumed
Eye at the receiver                    1.48 ns
=====================================  ============  ==============================

SDRAM
-----

The SDRAM runs from ``clk_core`` at 120 MHz with CAS latency 3. Every command,
address, mask, write data and data enable output leaves from a register in its
pin's I/O cell, and ``sdram_clk`` comes from an ODDRX1F in its own I/O cell that
sends 0 then 1, so the SDRAM clock rises half a period after the edge that
launches a command. The clock and the commands therefore leave through the same
kind of cell and buffer, and only their difference enters the budget.

The routed figures come from the release 1.6 run (``runs/038-release.md``),
read from its SDF by ``make sdram-pins`` (``scripts/sdram_pins.py``). nextpnr
gives the I/O cell register no clock-to-output delay and leaves the buffers out,
so those remain assumed.

=====================================  ===============  ==========================================
Item                                   Value            Note
=====================================  ===============  ==========================================
Clock period                           8.33 ns
I/O cell to pad                        0.10 ns          routed, all 39 outputs, enables and the clock
I/O register and output buffer         1.0 to 1.5 ns    assumed, the same for clock and commands
Clock to command skew at the pins      0.2 ns           0.00 ns routed, 0.2 ns assumed
Board skew, clock to commands or data  0.2 ns           assumed
SDRAM clock edge after launch          4.17 ns          plus the clock pin delay
SDRAM setup and hold                   1.5 and 0.8 ns   assumed, -7 speed part
Setup margin, commands and write data  2.2 ns           4.17 - 0.2 - 0.2 - 1.5
Hold margin, commands and write data   2.9 ns           4.17 - 0.2 - 0.2 - 0.8
=====================================  ===============  ==========================================

Read capture
~~~~~~~~~~~~

The read data are captured by ``clk_read`` at the setting of ``SDRAM_CAPTURE``
(see :doc:`clocking`). Their capture registers are fabric registers, because an
ECP5 I/O cell has one clock, which the data's output and enable registers take.
``flow/pad_registers.csv`` fixes each capture register, and the two
``clk_core`` registers and the hold register behind it, in the logic tiles
nearest its pad, so the placement is the same on every seed.

The bring-up procedure in :doc:`interface` finds the window of settings in
which all 16 bits read back and takes its centre, so the board's round trip
does not enter the budget. What the window loses is the spread of the 16 bits,
which the placement sets. With a spread ``S``, the setting lies (5.9 - ``S``) / 2
from each edge of the SDRAM's data eye, and each side must still hold the items
below. Skews between bits are counted whole on each side, which is
conservative, because a skew narrows the window by its value once.

=====================================  ===============  ==========================================
Item                                   Value            Note
=====================================  ===============  ==========================================
Access time tAC and hold tOH           5.4 and 3.0 ns   assumed, -7 speed part
Data eye at the SDRAM pins             5.9 ns           8.33 - 5.4 + 3.0
Capture setting step                   0.26 ns          the centre is found to one step
Board skew between data lines          0.2 ns           assumed
Input buffer skew between data bits    0.1 ns           assumed, not in the SDF
``clk_read`` skew, 16 registers        0.3 ns           assumed, nextpnr gives every clock pin 0 ns
Capture register setup or hold         0.23 ns          SDF, setup 0.00 ns, hold 0.20 to 0.23 ns
``clk_read`` jitter                    0.1 ns           assumed, half of 0.2 ns peak to peak
Drift after bring-up                   0.4 ns           assumed, temperature and supply
Margin needed each side                1.59 ns          sum of the seven items above
Largest read data spread               2.7 ns           5.9 - 2 x 1.59, rounded down
=====================================  ===============  ==========================================

The routed spread is the interconnect delay from each data pad's input buffer
output to its capture register's data pin, taken from the lowest minimum
figure to the highest maximum figure that the SDF gives for the 16 bits, so it
also holds the spread between nextpnr's minimum and maximum route delays. It leaves out the input buffer, the
``clk_read`` skew and the board, which are in the table as assumed figures.
At the largest spread, the window that the bring-up sweep finds is at least
5.9 - 2.7 - 0.2 - 0.1 - 0.3 - 0.23 - 0.2 = 2.17 ns wide (board, input buffer
and clock skew, setup plus hold, and the jitter peak to peak), which is 8
settings.

``make sdram-pins`` reads the SDF of every seed of the run and fails when a
seed's spread is above 2.7 ns, when an SDF, a data bit or the bound row above
is missing, or when a line of an SDF is not one that nextpnr writes.

The registers sit on the same sites on every seed of the release 1.6 run,
and the largest delay is that of bit 10 on seed 4:

=====================================  ===============  ==========================================
Figure                                 Value            Note
=====================================  ===============  ==========================================
Pad to capture register                0.62 to 0.83 ns  routed, seeds 1 to 4 (0.78 ns on 1, 2 and 3)
Spread over the 16 data bits           0.21 ns          routed, seed 4 (0.15 ns on 1, 2 and 3), bound 2.7 ns
Margin each side of the setting        2.84 ns          (5.9 - 0.21) / 2, 1.25 ns above the 1.59 ns needed
Capture register to ``clk_core``       0.30 to 0.52 ns  routed, seed 1, bound 2.0 ns (:doc:`clocking`)
=====================================  ===============  ==========================================

Release 1.2 (run 026), with the capture registers left to the placer inside
the control region, had spreads of 2.38, 2.49, 1.94 and 1.76 ns on seeds 1 to
4, and release 1.1 (run 020) 1.77 ns on seed 1.

SPI
---

The host drives ``spi_sck`` at up to 20 MHz in mode 0. The slave changes
``spi_miso`` on the falling edge and the host samples it on the next rising
edge, half a period (25 ns) later.

=====================================  ============  ==============================
Item                                   Value         Note
=====================================  ============  ==============================
Half period at 20 MHz                  25 ns
Clock pin to ``spi_miso`` pin          below 12 ns   assumed, fabric register and I/O
Board delay both ways                  2 ns          assumed
Host setup                             5 ns          assumed
Margin                                 6 ns
=====================================  ============  ==============================
