Jet and missing-HT board specification
======================================

The board receives one calorimeter event every 64 bunch crossings (BC) and
answers with one record per event. An event is a grid of 44 eta rows by 64 phi
columns of 8-bit towers (0.1 by 0.1, 1 GeV per count, 255 saturated). It arrives
one phi column per BC over four backplane links of 11 rows each. The image
finds seeds, sums a round cone around every seed, calibrates the jets, and sends
HT, MHT with its phi and the twelve leading jets in a 432-bit record on a six
pair LVDS link. Every record is also written into an SDR SDRAM ring.

The device is an LFE5U-85F, speed grade 8, in the CABGA381 package. Pins and
banks are in :doc:`pinout`, clocks and resets in :doc:`clocking`, and ports,
registers and host procedures in :doc:`interface`. This document fixes
everything that the reference model (``model/``) repeats bit for bit.

Numbering
---------

Rows (eta index) run from 0 to 43 and columns (phi index) from 0 to 63. Link
``l`` carries rows ``11 l`` to ``11 l + 10``, and its row ``j`` is board row
``11 l + j``. Row 0 is the most negative eta. Column ``c`` covers phi from
``2 pi c / 64`` to ``2 pi (c + 1) / 64``.

The board bunch count (BCN) is a 12-bit counter on ``clk_core`` that advances
once per BC, is set to 0 by the bunch counter reset (BCR) and wraps from
``ORBIT_LENGTH - 1`` to 0 (default 3,564, the LHC orbit). Every count in this
document that names a BC is taken modulo ``ORBIT_LENGTH``.

An event is identified by its bunch number ``b``, the BCN at which its source
sends column 0. Column ``c`` of the event is sent at the send count
``s = (b + c) mod ORBIT_LENGTH``. Events follow each other with no gap, so the
next event has bunch number ``b + 64``. Each source also numbers its events with
a 7-bit event number ``e`` that increments by one per event.

Backplane link encoding
-----------------------

Line assignment
~~~~~~~~~~~~~~~

Each link has 24 data lines (``linkN_data[23:0]``) and a frame line
(``linkN_frame``, the 25th line), all at 160 Mb/s. A BC carries four words
(``w = 0`` to 3, word 0 first), so a link carries 96 data bits per BC. Frame bit
``i`` (0 to 95) is carried by word ``i / 24`` on data line ``i mod 24``.

============  ===========================================================
Frame bits    Contents
============  ===========================================================
0 to 87       Towers 0 to 10: tower ``j`` (link row ``j``) in bits ``8 j`` (LSB) to ``8 j + 7``
88 to 95      Control byte: control bit ``k`` in frame bit ``88 + k``
============  ===========================================================

Word 0 therefore holds towers 0 to 2, word 1 towers 3 to 5, word 2 towers 6 to
8, and word 3 towers 9 and 10 and the control byte.

Word mask
~~~~~~~~~

Every data line is sent XORed with a mask that depends only on the word: words
0 and 2 are sent as they are, and words 1 and 3 are inverted. A line whose data
bit is constant over the four words (an empty or saturated tower bit) is
therefore sent as 0, 1, 0, 1 or 1, 0, 1, 0 and toggles in every BC. The data
pattern that defeats the mask is a line whose four data bits in a BC are
0, 1, 0, 1 or 1, 0, 1, 0, which is sent as a constant. On line 0, for example,
this is bit 0 of towers 0, 3, 6 and 9 alternating in this way. Such a line
shows no edges, and its phase loop holds its delay until edges return (see
`Phase training and lock`_).

Frame line
~~~~~~~~~~

The frame line is not masked. In words 0 to 3 it carries 1, 1, 0 and ``P``.
``P`` is the odd parity over the BC's 96 data bits: the 96 bits and ``P``
together contain an odd number of ones. The mask inverts 48 bits, so the parity
is the same for the data as sent and as unmasked. The sequence 1, 1, 0 occurs at
exactly one position of the repeating four-bit frame for either value of ``P``,
so the receiver finds the BC boundary from the frame line alone.

Control block
~~~~~~~~~~~~~

The control bytes of four consecutive columns form one 32-bit block. Block
``k`` (0 to 15) covers columns ``4 k`` to ``4 k + 3``, and the control byte of
column ``4 k + m`` holds block bits ``8 m`` to ``8 m + 7``.

=============  =========================================================
Block bits     Field
=============  =========================================================
0              Start of event, 1 in block 0 and 0 in every other block
1 to 12        Bunch number ``b`` of the event
13 to 16       Block index ``k``
17 to 23       Event number ``e``
24 to 31       CRC-8 of the block
=============  =========================================================

The CRC-8 uses the polynomial ``x^8 + x^2 + x + 1`` (0x07), starts from 0xFF at
each block, is not reflected and has no final XOR. It covers 376 bits in this
order: frame bits 0 to 95 of column ``4 k``, then of ``4 k + 1`` and of
``4 k + 2``, and then frame bits 0 to 87 of column ``4 k + 3``. Each bit ``d``
updates the register ``r`` as ``f = r[7] xor d``, ``r = (r << 1) mod 256``, and
``r = r xor 0x07`` when ``f`` is 1. The final register is sent as block bits 24
to 31 (``r[0]`` in bit 24). A block therefore checks the towers, the frame
fields and itself, and every block carries enough to place its columns in the
alignment buffer without column 0.

Phase training and lock
~~~~~~~~~~~~~~~~~~~~~~~

Every line passes through a DELAYF (128 taps, 25 ps nominal, so the tap size is
an assumption) into an IDDRX1F clocked at 160 MHz, which gives two samples per
bit 3.125 ns apart. One sample of each line is its data sample and the other its
edge sample. A bang-bang loop compares the edge sample with the data samples on
either side whenever they differ. It moves the delay one tap after 16 net votes
in one direction and clears its vote count. When the delay would leave the
range 0 to 127, the loop swaps the data and edge samples and moves the delay by
125 taps (half a bit) the other way. A line with no edges casts no votes, so it
holds its delay.

Training runs on live data, because a receiver cannot ask its source for a
pattern. Data lines are aligned to the frame line by arrival time, not by
nearest sample. The arrival of line ``n`` in taps is
``a(n) = 125 slot(n) - delay(n) + 250 cycle(n)``, where ``slot`` is 0 when the
data sample is the rising-edge sample (``Q0``) and 1 when it is ``Q1``, and
``cycle`` counts 160 MHz cycles. For each data line the receiver chooses the
shift ``k`` in -1, 0 and +1 for which the data bit taken ``k`` cycles later
than the frame line's bit has the arrival nearest to the frame line's. The
intra-link skew is assumed to be below 1.5 ns (60 taps), so the nearest
arrival is never a tie. A rule based on the nearest sample time instead fails
when a line's eye lies half a bit from the frame line's sample, even for small
skew, so it is not used.

A link is locked when all of the following hold, in this order:

1. Every line has made at least 64 votes and its last four delay moves
   alternate in direction, or it has reached this after its last slot swap.
   A line that shows no edges during training is marked idle and counts as
   converged once the frame line has converged.
2. The frame line shows 1, 1, 0 at one fixed position for 64 consecutive BCs.
3. One whole event, from a block with start of event to the end of block 15,
   passes parity in every BC and CRC in every block, with consistent frame
   fields (the same ``b`` and ``e`` in all 16 blocks and block indices 0 to 15
   in order).

Step 1 needs delay moves that alternate, which a steady drift never gives, so
training needs a cable delay that is nearly still. Once the link is locked,
the loop follows a drift of 60 ps/us.

A parity or CRC failure, or inconsistent frame fields, clears lock. The
receiver keeps its delays and restarts at step 2, which is a retrain. A BC
whose frame line breaks the pattern 1, 1, 0 counts as a parity failure. A
capture reset of the link, or a retrain command from the host, restarts at
step 1 with every delay at its initial value. After a source restarts, write
``LINK_RETRAIN`` for its link. A half-bit step in the source's phase sends the
receiver back to step 2 with delays that no longer fit, and it can take
hundreds of microseconds to be normal again.

Zeroing and error flags
~~~~~~~~~~~~~~~~~~~~~~~

A column is good when its link is locked, its BC passed parity, and its block
passed CRC with consistent fields. Columns are held in the receiver until their
block's CRC is known, so nothing unchecked reaches the bank engines. A bad
column therefore always starts a block.

When the core reads a column that is not good, or that is missing or stale (see
`Alignment`_), the link is zeroed from that column to the end of the event, and
the record of that event has the link's error flag set. The link stays zeroed,
and its flag set, for every later event until the core has read one whole event
from it with every column good. The first event after that is processed
normally.

Zeroing the whole failing event instead would need the event buffered before
processing. That takes 64 BC before the first seed can be decided, which
exceeds the 40 BC limit on its own, so the image keeps the latency and zeroes
from the failing block onwards.

Alignment
---------

Each receiver writes every good or bad column, after its block is checked, into
its own alignment buffer. The address is ``s mod 128`` with
``s = (b + c) mod ORBIT_LENGTH`` taken from the column's frame fields, and the
entry holds the towers, ``b``, ``c``, the good mark and bit ``c`` of ``e`` for
``c`` below 7. Inside an orbit two equal addresses are 128 BC apart. Across the
orbit wrap an entry is overwritten ``ORBIT_LENGTH mod 128`` BC after it is
written (108 BC at 3,564), so ``ORBIT_LENGTH mod 128`` must be 0 or at least
``ALIGN_DELAY``. Other values are forbidden, because the core would then read
overwritten entries and zero every link at every wrap.

The core reads every link at ``s = (BCN - ALIGN_DELAY) mod ORBIT_LENGTH``. An
entry is accepted when it is good and its ``(b + c) mod ORBIT_LENGTH`` equals
``s``. An entry that fails this check is missing (the link is late by more than
the delay, or its receiver was in reset) or stale, and it zeroes the link as a
bad column does. A link that lands outside the alignment window is therefore
flagged and is never absorbed by moving the schedule. The core's column index
follows the first accepted entry of the current orbit after it starts running
and then counts modulo 64. An entry of the current orbit is one read at BCN
``ALIGN_DELAY`` or later, where the read point does not wrap. In the first
``ALIGN_DELAY`` BCs of an orbit the read point names counts of the previous
orbit. Before the first BCR, or after an ``ORBIT_LENGTH`` change, that orbit
may have been counted on another phase or length, and an entry left there can
pass the bunch check although it was sent at another time. Such an entry is
accepted while the core has no index, but it cannot set the index, and the
core reads it at its own count rather than at the entry's column. An accepted
entry whose ``c`` differs from the core's index counts as bad.

Taking the index only from entries of the current orbit keeps out only the
entries read in the first ``ALIGN_DELAY`` BCs of an orbit. An entry that a link
sent before the board's first BCR while it counted on another orbit stays at
its address until an entry of the orbit of the BCRs is written there. When the
core reads that entry's own ``s`` at BCN ``ALIGN_DELAY`` or later before then,
the entry passes the bunch check, and the core cannot tell it from an entry of
the current orbit, so it can set the index. Every later entry then disagrees
with the index, and every link is zeroed until a core reset. The design relies
on the bring-up rule of :doc:`handoff` (Bring-up, step 5): before the board's
first BCR a link is silent or counts on the orbit of the BCRs.

A change of ``ALIGN_DELAY`` or ``ORBIT_LENGTH`` moves the read point, so the
core then follows the first accepted entry of the current orbit again, and the
event whose columns are being read at the change is not sent. The engines drop
that event at the first column that does not follow its last one, and the
sorter and the sums discard the jets that they had found in it, so no later
record carries them. An event whose column 0 is read before the core has taken
the index again is not sent either, and the first event read whole after the
change has every link zeroed. A change that moves the read point back before
column 0 of the event being read makes the core read that event again. If the
core has taken the index again by the read of that column 0, the event is read
whole and sent with every link zeroed. The event before it is still sent whole,
also when its last columns are read again while its record is built or sent.
Only an entry read on the count that the core runs at the time of the check can
set the index or be accepted, so the reads in flight when the core starts or
when the schedule changes are taken as missing.

``ALIGN_DELAY`` must cover the cable delay of the latest link and the 7 BC
from the first bit of a column at the pins to the end of its write into the
buffer (capture and framing, the CRC hold and the write). Its default is 10,
which allows 3 BC of cable, and its range is 7 to 48.

A receiver held in reset for more than 64 BC marks every entry as not good
from then until 192 BC after its release. Entries exactly one orbit old would
otherwise pass the bunch check. The marking starts long after the reset has
stopped the writes, so the first zeroed column is still set by the bunch
check alone.

The record's bunch number is ``(s - c) mod ORBIT_LENGTH`` of column 0. Its
event number is assembled from bits 0 to 6 of the lowest-numbered link whose
columns 0 to 6 were all accepted. When no link qualifies, the core uses the
previous record's event number plus one.

A BCR that arrives when BCN is ``ORBIT_LENGTH - 1`` is on schedule and does not
disturb anything. Any other BCR sets BCN to 0, sets the sticky BCR error bit,
and suppresses the records of every event that had entered the engines before
it. Let the ``bcr`` input register first hold the edge in ``clk_core`` cycle
``k``. The bunch counter's error flag is high in cycle ``k + 1``, and the record
builder's own copy of it in cycle ``k + 2``. The builder registers the flag once
more because the bunch counter sits beside the ``bcr`` pin on the left side of
the die and the builder on the right. At the end of cycle ``k + 2`` the builder
drops its pending record and loads idle words. A record in flight therefore
reaches the pins with the slices of cycles up to ``k + 2``, one 4-bit slice of
each pair more than in release 1.1, and its remaining words are never sent. At
the pins the last of these slices ends 3.5 BC (87.4 ns at a 24.96 ns BC) after
the start of the BC in which the BCR pulse is high at the ``bcr`` pin. A cut
record counts as not sent, so ``RECORD_COUNT``, the ring and the output spy
leave it out.

After an off-schedule BCR the core reads on the new count and keeps its column
index until a BCR restores the count. When the BCR moves the count by a
multiple of 64 BC, the events pass unflagged at a latency moved by that amount.
Otherwise every link is flagged.

Algorithm
---------

Seeds
~~~~~

A tower ``E(r, c)`` is a seed when ``E(r, c) > SEED_THRESHOLD`` and it wins
against every other tower of the 9 by 9 window around it, at offsets
``dr`` and ``dc`` from -4 to 4. Phi wraps modulo 64 and rows outside 0 to 43
are absent and take no part. The window is split in two halves to break ties:

* against a tower with ``dc < 0``, or with ``dc = 0`` and ``dr < 0``, the seed
  must be strictly greater;
* against every other tower (``dc > 0``, or ``dc = 0`` and ``dr > 0``) it must
  be greater or equal.

The two halves are mirror images, so of two equal towers within each other's
window exactly one can win, the one at the lower column (or lower row in the
same column). The same holds across bank boundaries and across the phi seam
(column 63 is at ``dc = -1`` from column 0). Two seeds are therefore at least 5
rows or 5 columns apart, an engine finds at most 3 jets per column, and the
board at most 9 per BC and 108 per event.

Cone sum
~~~~~~~~

A jet is the sum of the 49 towers with ``dr^2 + dc^2 <= 16`` around its seed.
By column offset ``dc`` = -4 to 4, these are strips of 1, 5, 7, 7, 9, 7, 7, 5 and
1 towers centred on the seed row. Rows outside 0 to 43 contribute nothing and
columns wrap modulo 64. The raw sum ``E`` is at most 49 x 255 = 12,495 and is
kept in 14 bits. The jet is flagged when any tower of its cone is 255.

Calibration
~~~~~~~~~~~

The energy range ``g`` of a raw sum is 0 below 64, 1 below 256, 2 below 1,024
and 3 otherwise. The calibration table has an entry for every row and range,
addressed ``4 r + g``, holding three signed 12-bit coefficients ``c0`` (units of
1/4 GeV), ``c1`` (units of 2^-10) and ``c2`` (units of 2^-20 per GeV). The
calibrated energy is computed in integers, with ``>>`` a floor shift:

#. ``q = (E x E) >> 10``, at most 152,465 (18 bits)
#. ``t = c0 x 256 + c1 x E + c2 x q``
#. ``E' = t >> 10``, clamped to 0 to 4,095

The default table, loaded into every lane at configuration, has ``c0 = 4 g``,
``c1 = 1024 + 4 |2 r - 43|`` and ``c2 = -g``. ``scripts/gen_tables.py``
writes it together with the cos and sin table.

The projections use the column centre ``phi = 2 pi (c + 0.5) / 64``. The tables
hold ``COS[c] = round(1024 cos phi)`` and ``SIN[c] = round(1024 sin phi)``, which
lie in -1,023 to 1,023. Then ``Ex = (E' x COS[c]) >> 10`` and
``Ey = (E' x SIN[c]) >> 10``, both floor shifts of signed products.

HT and MHT
~~~~~~~~~~

A jet enters the sums when ``E' > HT_THRESHOLD``. Then ``HT = sum E'``,
``MHx = -sum Ex`` and ``MHy = -sum Ey``. HT needs 19 bits and MHx and MHy 20 bits
signed for the 108 jets that an event can hold.

The MHT magnitude and phi come from an integer CORDIC rotation, which is run
twice on two scalings of the same vector. With ``>>`` an arithmetic (floor)
shift, the rotation of a vector ``(x, y)`` is:

#. When ``x < 0``, set ``x = -x``, ``y = -y`` and ``z = 32768``. Otherwise set
   ``z = 0``.
#. For ``i`` = 0 to 11, using the values of ``x`` and ``y`` from before the
   step: when ``y > 0``, ``x = x + (y >> i)``, ``y = y - (x >> i)`` and
   ``z = z + A[i]``; otherwise ``x = x - (y >> i)``, ``y = y + (x >> i)`` and
   ``z = z - A[i]``. ``A`` is 8192, 4836, 2555, 1297, 651, 326, 163, 81, 41,
   20, 10, 5.

MHT and its phi are then found as follows:

#. When ``MHx = 0`` and ``MHy = 0``, MHT is 0 and its phi is 0, and the steps
   below are skipped.
#. Rotate ``(16 MHx, 16 MHy)``. The four guard bits keep the floor shifts
   from biasing small vectors. Clamp the resulting ``x`` to 262,143. MHT is
   ``(x x 39797 + 524288) >> 20``, which removes the guard bits and the CORDIC
   gain of 1.64676 and rounds to the nearest GeV. A clamped ``x`` gives 9,949,
   which codes as 255. The ``z`` of this rotation is not used.
#. Let ``n`` be the bit length of the larger of ``|MHx|`` and ``|MHy|`` (1 to
   20), and rotate ``(MHx 2^(23 - n), MHy 2^(23 - n))``. The larger component
   then has exactly 23 bits, so that the floor shifts of a small vector lose
   nothing that matters. The ``x`` of this rotation is not used.
#. The phi code is ``((z + 128) >> 8) mod 256``, with ``z`` of the second
   rotation taken modulo 65,536. One step is ``2 pi / 256`` and code 0 is
   phi 0.

Both rotations keep ``x`` and ``y`` within 26 bits signed. The phi code is
within one step of ``atan2(MHy, MHx)``, rounded to the nearest step, for every
vector except zero, because the second rotation ends within 8 of the 256 units
of ``z`` in a step from the true angle. Of these, 5.1 come from the angle left
after the last step, 2.0 from the rounded table ``A`` and well under one from
the floor shifts, since the normalized ``x`` is at least 2^22.

Quad-linear code
~~~~~~~~~~~~~~~~

HT and MHT are sent in the 8-bit quad-linear code of "The ATLAS Level-1
Calorimeter Trigger Architecture" (section III.B), a 6-bit mantissa in bits 0 to
5 and a range in bits 6 and 7 with scales 1, 4, 16 and 64. A value ``v`` is
coded as ``v`` below 64, ``64 + (v >> 2)`` below 256, ``128 + (v >> 4)`` below
1,024, ``192 + (v >> 6)`` below 4,096, and 255 otherwise. The mantissa is
truncated, and 255 is the top code for overflow and saturation.

Saturation
~~~~~~~~~~

When a flagged jet has ``E' > HT_THRESHOLD``, HT and MHT are both sent as 255.
The MHT phi is computed as usual. A flagged jet below the threshold changes no
sum. Every jet carries its flag into the record.

Central HT and MHT
~~~~~~~~~~~~~~~~~~

A second set of sums is formed over the central jets only. A jet is central
when its seed row ``r`` lies within ``CENTRAL_BAND`` rows of eta 0, which runs
between rows 21 and 22:

    ``22 - CENTRAL_BAND <= r <= 21 + CENTRAL_BAND``

With ``CENTRAL_BAND`` = ``B`` the band is ``|eta| < 0.1 B``. The supported
values are 1 (rows 21 and 22) to 22 (every row). A value of 0 makes no jet
central, and values above 22 act as 22.

A central jet enters the central sums when ``E' > CENTRAL_THRESHOLD``, the
same compare as for ``HT_THRESHOLD``. Then central ``HT = sum E'``, central
``MHx = -sum Ex`` and central ``MHy = -sum Ey`` over those jets. Central MHT and
its phi follow from central MHx and MHy by the same rotations, rounding, phi
code and quad-linear code as the full-grid values. A flagged central jet with
``E' > CENTRAL_THRESHOLD`` sets central HT and central MHT to 255. A flagged
jet outside the band changes no central field, and the full-grid fields
follow the full-grid rule above whatever the band.

The two thresholds are independent. A jet can enter the central sums and not
the full-grid sums when ``CENTRAL_THRESHOLD`` is below ``HT_THRESHOLD``.

After a board reset the band is 22 and the central threshold is 30, equal to
the HT threshold, so the central fields equal the full-grid fields until
``CENTRAL_BAND``, ``CENTRAL_THRESHOLD`` or ``HT_THRESHOLD`` is changed. The
band that a trigger menu wants depends on the downstream selection, and a board
that has not yet been configured then sends central values that are consistent
with the full-grid ones rather than a band that no menu asked for.

``CENTRAL_BAND`` and ``CENTRAL_THRESHOLD`` are sampled with ``HT_THRESHOLD`` when
column 0 of an event enters the engines, and every jet of the event, including
the seam jets that leave the engines after the next event's column 0, is
judged against the band and thresholds of its own event.

Sort order
~~~~~~~~~~

Jets are ordered by ``E'`` from high to low. Equal energies are ordered by row
from low to high, and then by column from low to high. This is a total order
because no two jets share a seed. The record holds the first twelve. When an
event has fewer than twelve jets, the remaining entries are all zero, and the
jet count field tells them apart from real jets.

Record
------

The record is 432 bits, six BCs of 72 bits. Bit 0 is sent first.

===========  ==========================================================
Bits         Field
===========  ==========================================================
0 to 11      Bunch number ``b``
12 to 18     Event number ``e``
19 to 22     Link error flags, bit ``19 + l`` for link ``l``
23 to 30     HT, quad-linear code
31 to 38     MHT, quad-linear code
39 to 46     MHT phi code
47 to 54     Central HT, quad-linear code
55 to 62     Central MHT, quad-linear code
63 to 70     Central MHT phi code
71 to 77     Jet count, saturating at 127
78 to 377    Twelve jets, jet ``n`` at ``78 + 25 n``
378          Playback, 1 when the event came from the playback memories
379 to 415   Zero
416 to 431   CRC-16, CRC bit ``i`` in record bit ``416 + i``
===========  ==========================================================

Each jet holds ``E'`` in bits 0 to 11, the row in 12 to 17, the column in 18
to 23 and the flag in bit 24. The CRC-16 uses the polynomial 0x1021, starts from
0xFFFF and covers record bits 0 to 415 in order, with the same update rule as
the link CRC.

The requirements estimate a record of about 352 bits in five BCs. The fields
above take 379 bits, so they do not fit the 360 bits of five BCs. The record
has been six BCs since the first release, which held bits 47 to 70 at zero for
the central fields, so adding them changed neither the layout, the CRC range
nor the latency.

Output link
~~~~~~~~~~~

The output link has six data pairs and a forwarded clock at 480 Mb/s, 12 bits
per pair per BC. In record BC ``j`` (0 to 5), pair ``p`` sends record bits
``72 j + 12 p`` to ``72 j + 12 p + 11``, lowest first. Outside records every
pair sends the idle word 1, 1, 1, 1, 1, 1, 0, 0, 0, 0, 0, 0 in every BC. The BC
before a record carries the start word 0, 0, 0, 0, 0, 0, 1, 1, 1, 1, 1, 1 on
every pair. The forwarded clock sends 1, 0, 1, 0 and so on, a 240 MHz clock
whose edges coincide with bit boundaries.

The outputs are quiet (idle words, forwarded clock running) while the PLL is
unlocked, after any core reset, and after the first BCR that follows, until the
core has read a column 0. Before the first BCR after configuration or a relock,
the idle words have no fixed phase to the bunch clock, and the word at that BCR
can be cut. A record is sent only for an event whose 64 columns were all read
since then. Records leave only while ``CONTROL.output_enable`` is set. A change
of the bit takes effect between records, so a record leaves whole or not at
all. A record counts as sent, in ``RECORD_COUNT``, the ring and the output spy,
once the builder has started it. This holds even when a transmitter reset then
keeps it off the wire.

Latency
-------

Take as BC 0 of the source the BC in which the BCR pulse is high at the
``bcr`` pin, and let the source send column 0 of event ``b`` in its BC ``b``.
The first bit of the event's record then leaves the ``tx_data`` pins 20.8 ns
into the BC that starts ``63 + ALIGN_DELAY + 22`` BCs after the start of BC
``b``. Inside the board this is record BC 0 at board count
``BCN = b + 63 + ALIGN_DELAY + 20``, because the board count starts one BC
after the BCR pulse and the transmitter pipeline adds one BC. The start word
is in the BC before. This holds for every event and after every reset or
relock, because nothing in the path depends on a synchronizer outcome. The capture-to-core crossing is
addressed by frame, the core-to-transmitter crossing has a measured and
corrected phase (see :doc:`clocking`), and the BCN is restored by the next BCR.

The requirements' limit is taken at the last bit. Let column 63 reach the pins
of the latest link in BC ``t``. The last record bit must leave by the end of BC
``t + 40``. The budget below gives the stage lengths of the build. The core
stages are counted in ``clk_core`` cycles, three to a BC, and each starts in
the cycle after the one before it ends.

===============================================  ======  =====
Stage                                            Cycles  BC
===============================================  ======  =====
Capture, framing and crossing into the core      6       2
CRC block hold and buffer write                  12      4
Alignment margin over the latest link            3       1
Column feed, read of column 63 to the engines    6       2
Seam seeds of columns 60 to 63 and 0 to 3        24      8
Engine input, window, cone sum and seed select   7       2.33
Event close behind the last jets                 1       0.33
Calibration lane                                 8       2.67
HT, MHT, phi and codes                           11      3.67
Record latch and load of record BC 0             3       1
Margin for closure                               0       0
Board count and transmitter pipeline             6       2
Record on the wire                               18      6
Total                                            105     35
===============================================  ======  =====

With ``ALIGN_DELAY`` set to the cable delay plus 7 BC, column 63 is read in BC
``t + 7``, the record's first bit leaves in BC ``t + 29`` and its last bit in BC
``t + 35``, 5 BC inside the limit of ``t + 40``. ``ALIGN_DELAY`` can therefore
be up to 5 BC above this minimum.

The fixed offset of 20 BC from the read of column 63 to record BC 0 is taken up
whole by the core stages, and no cycle of it is left as margin. BCs are counted
here from the close, which is BC 0, the BC in which column 63 enters the
engines. The engines send their last seam jets 31 cycles after the start of
BC 0 and their close one cycle later. The lanes pass the close on 8 cycles
after that, and the sums register their codes 11 cycles later still, at the
last edge of BC 16. The record builder latches the record at the next edge,
pass 0 of BC 17 (``LATCH_BC`` and ``START_BC`` are 17), and loads record BC 0
two cycles later, at the pass 2 edge of BC 17, while the start word is sent.
The sorter finishes 3 cycles before the latch. The central codes follow the
full-grid codes by one cycle and are taken at the pass 1 edge of BC 17, between
the latch and the load, so they add no cycle. The CRC takes 13 cycles for its
416 bits and is in place before record BC 5 is loaded. A stage added to the
engines, lanes or sums would move the record and change the latency, which must
not change.

The core cycle counts were read from the RTL of the column feed, the bank
engine, the calibration lane, the sorter, the sums and the record builder. A
top-level simulation of the ``smoke`` case with ``ALIGN_DELAY`` 10, with the
stage outputs printed by a probe that is not kept in the repository, gave the
same counts at all 239 event closes of the run
and a latency of 95 BC with the first bit 20.83 ns into the BC. The rows before
the column feed and the transmitter pipeline were checked only through that
total. The central codes are simulated in two places. The ``ht_mht`` testbench
of ``tb/unit/lanes`` checks them exactly one cycle after the full-grid codes of
every event, and the top-level cases match every record, central fields
included, with the model's at a latency of 95 BC. These include the six
central cases, with the band and thresholds written between events, and ``random`` and the
1,000-event run at central band 12 and central threshold 45, where the central
fields differ from the full-grid fields in most events.

Resets
------

Each clock domain has its own reset, and each can be applied alone.

==============  ===========================================================
Reset           Effect
==============  ===========================================================
Capture link l  Link ``l`` retrains from step 1. Its alignment buffer is no longer written, so the core zeroes and flags the link from the first column that the reset kept from being written. The other links and the core keep running.
Core            Flushes the column feed, bank engines, lanes, sorter, sums and recorder. A recorder burst that has begun is finished, so its slot holds the whole record. Registers keep their values. The outputs are quiet until the next BCR and a following column 0. The SDRAM ring keeps its contents and the write pointer.
Transmitter     The output link sends idle words. After release the ``clk_tx`` phase is measured again, and the link resumes with the next record start.
SPI             Chip select high resets the SPI frame logic. The board reset pin resets every domain and writes the default calibration table again, holding the core in reset for the 256 writes (2.1 us).
==============  ===========================================================

No port accepts a transfer while the logic behind it is in reset. A register
access to a domain in reset is refused with a status code, and a receiver in
reset writes nothing into its alignment buffer.

Memories
--------

The playback memory of each link holds up to 32 events of 64 columns. While
``CONTROL.playback`` is set, the core replaces every link's accepted data with
the playback columns at full rate, event 0 to ``PLAYBACK_EVENTS - 1`` in turn,
starting with event 0 at the first column 0 after the bit is set. The columns
are taken as good whatever the links do, so playback also runs on a board whose
links have never delivered a column. Every record from such an event has the
playback bit set.

The input spy of each link captures the columns as they enter the engines
(after zeroing or playback) for ``SPY_EVENTS`` events from the first column 0
after ``CONTROL.spy_arm`` is written. The output spy holds the last 16 records
as sent.

The recorder writes the first 384 bits of every record sent (24 words of 16
bits, word ``w`` holding bits ``16 w`` to ``16 w + 15``) into the SDRAM ring.
Record ``i`` occupies word addresses ``24 i`` to ``24 i + 23``, and the ring
holds 699,050 records, since 24 x 699,050 = 16,777,200 of the 16,777,216 words.
At one record per 64 BC (1.6 us) the ring holds 1.118 s of history. The
SDRAM load is 384 bits per 1.6 us, or 0.24 Gb/s, against about 1.3 Gb/s usable.

The requirements estimate 1.2 s of history, and no layout that keeps every
field of the record reaches it. The SDRAM holds 2^24 words of 16 bits, or
268,435,456 bits, and 1.2 s at one record per 1.6 us is 750,000 records, so a
record may take at most 357 bits. The record's fields take 379 bits (bits 0 to
378, without the CRC). Packed without padding they give 708,272 records, or
1.133 s, and the 24-word layout gives 1.118 s with every record starting on a
word boundary. The ring keeps the 24-word layout, because a record then starts
at a word address that is a multiple of 24 and the host reads it without
unpacking, and the 1.2 s estimate stays open.

Configuration and identification
--------------------------------

The device loads its image at power-up in master SPI mode from a 3.3 V serial
NOR flash on the configuration pins of bank 8, reading with single-bit fast
read (opcode 0Bh). :doc:`pinout` (Configuration interface) gives the pins, and
bank 8 runs at 3.3 V. The image holds the flash's chip select high after
configuration.

The boot settings are written into the bitstream by the pack command, from
``flow/boot.env``, and none of them is in the LPF:

==================  ==========  ===================================================
Setting             Value       Reason
==================  ==========  ===================================================
SPI read mode       fast-read   Without a mode the device reads with 03h, which common 3.3 V flashes allow only to about 50 MHz (assumed)
Master clock        62.0 MHz    The faster of the two settings that stay inside a common flash's fast-read limit
Compression         on          Shortens the configuration time
USERCODE            see below   Identifies the image over JTAG
==================  ==========  ===================================================

Common 3.3 V serial NOR flashes allow fast read at 104 MHz or more (assumed,
no flash data sheet was on hand). The master clock comes from the device's
internal oscillator, whose tolerance is not given in any document on hand
(assumed). At 62.0 MHz the clock stays below 104 MHz for any error up to +67%,
and the choice holds for any tolerance below that. At 38.8 MHz the image would
load in 0.30 s instead of 0.19 s, for a margin that a flash reading at
104 MHz does not need.

The configuration time is the compressed size over the clock, one bit per
clock. The release 1.1 image of 1,446,193 bytes (11,569,544 bits) loads in
0.187 s at 62.0 MHz and would load in 0.298 s at 38.8 MHz. The configuration
must finish within 0.5 s, which any clock above 23.1 MHz meets for that size.
The time of each release is given in its release notes from its own image.

Two values identify an image. The ``VERSION`` register (:doc:`interface`)
answers in the SPI clock domain, also with the PLL unlocked, with the release
number: major number in bits 15 to 8 and minor number in bits 7 to 0, from the
RTL constants ``RELEASE_MAJOR`` and ``RELEASE_MINOR``, which change only at a
release. ``ID`` holds the board identifier 0x544D4801 in every release. The
bitstream's 32-bit USERCODE, which JTAG reads without the design running,
holds:

==========  ==============================================================
Bits        Contents
==========  ==============================================================
31          1 when the build inputs had uncommitted changes
30 to 24    Release major number
23 to 16    Release minor number
15 to 0     First 16 bits of the SHA-256 of the build inputs' git object ids
==========  ==============================================================

The build inputs are ``rtl/``, ``constraints/``, ``flow/``, the Makefile,
``scripts/bank_vccio.py`` and ``scripts/floorplan.py``. The digest is taken over one line
``<path> <object id>`` for each, as ``git rev-parse HEAD:<path>`` gives it, so
a commit that changes only documents or tests keeps the USERCODE and the
bitstream. ``python3 flow/usercode.py --find <USERCODE>`` lists the commits of
the checked-out history whose build inputs give that value. The pack step fails
when git cannot give the object ids, unless the USERCODE is given on the
command line, and a release run refuses a tree with uncommitted build inputs
before its first stage starts.

Verification data formats
-------------------------

A test case in ``tests/cases`` is a JSON file with a description, the list of
what it covers, the settings, the events (sparse tower lists or fills) and the
link errors to inject. The model turns a case into two files. ``stimulus.hex``
has one line per BC, the send count followed by sixteen 25-bit words in hex
(link 0 words 0 to 3, then links 1 to 3), with data line ``i`` in bit ``i`` and
the frame line in bit 24, as sent on the wires. ``expected.hex`` has one line per
record: the bunch number, the event index in the case and the 432 record bits as
108 hex digits with record bit 0 in the least significant digit.

A case can also list register writes, each of which gives a case event ``K``
(1 or later), a register (``HT_THRESHOLD``, ``CENTRAL_BAND`` or
``CENTRAL_THRESHOLD``) and a value. The value applies from case event ``K`` on,
and the settings give the values before the first write. The model writes the
settings and one line ``write K ADDRESS VALUE`` per write into
``settings.txt``, and the testbench makes each write during event ``K - 1``,
so that its acknowledge falls after that event's column 0 and well before the
column 0 of event ``K``.

One SPI write frame takes at least 160 BC at the host's 20 MHz limit, and an
event takes 64 BC. The writes of a case must therefore be at least three
events apart, and no two may take effect in the same event. A case that needs
two registers changed for one event sets one of them in its settings or is
split in two. In a playback case the playback start and its read-back come
first on the SPI, so the first write is at event 6 or later. The model refuses
a case that breaks these rules.

An event can carry a ``hand`` object with the record's HT, MHT and phi codes
and the three central codes as worked out by hand. The model stops when its
record differs from any of them, so a fault that the model and the RTL share
is still seen in those fields.
