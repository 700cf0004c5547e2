LMS loop delay
==============

The specification's Update section gave the LMS loop delay as at most
2 x TAPS + 22 core cycles: every symbol whose second sample reached the pins
2 x TAPS + 18 or more cycles after the rx_clkN edge sampling the error word
(for the local stream, after the alignment read of the error's symbol) would
be computed with all the taps that the error changed. Two settings at TAPS 18
miss that figure. The section now gives 2 x TAPS + 34 (70 at TAPS 18), with
2 x TAPS + 30 to the second sample, derived stage by stage for the latest case
(specification, Update, stage table). The RTL, constraints, layouts and
testbench are those of release 1.6; besides the documents, the arbitration
model of the grant wait and its make targets were added (tests/grant).

Conventions: cycle c is the core_clk cycle after edge c, counted from the
cycle in which the ``samp_sync`` that starts the timing is at the pins; a
sample at the pins in cycle c is taken at the edge that ends it. A tap
"written at edge e" is held by the bank and the tap register from cycle e.

Two settings that miss the earlier figure
-----------------------------------------

The cycle numbers below follow from the stage counts of the RTL (the same
counts as the stage table of the specification); they were worked through,
not simulated for this record.

Local stream, TAPS 18, ``CTRL`` READ_DELAY 6, MU_SHIFT 4, ADAPT_EN 0xF, every
sample (300, -200), taps loaded within +-1,000, every peer sending a nonzero
error in every frame and every source taking part in every read, so that the
local stream's own error is nonzero in every frame:

- the alignment reads of symbols 116, 120 and 124 are in cycles 601, 618 and
  635 (phase 6 of frames 35 to 37), and instance 3's update unit takes their
  errors in cycles 611, 628 and 645 (10 cycles after each read);
- the pass for the error of 601 starts in cycle 628, the cycle in which the
  error of 618 is taken, so that error waits for all of it: taps issued in
  629 to 646, written at edges 634 to 651, next boundary in 651;
- the error of 635, taken in 645, joins the pass that starts in 651; its
  first history entry is in the unit in 657 (12 cycles after it was taken),
  so that pass issues taps in 657 to 674 and writes them at edges 662 to 679;
- tap 17 of the error of 618 is written 61 cycles after its read. The filter
  reads tap 17 in the fifth cycle after the pin cycle of a symbol's second
  sample, so the symbol whose second sample is at the pins in cycle 673 is
  computed with tap 17 as it was before that error, and the first symbol with
  all of that error's changes has its second sample at the pins in cycle 674
  or later: 56 cycles after the read, where the earlier figure gave 54.

Lane 2's stream, TAPS 18, READ_DELAY 10, MU_SHIFT 0, ADAPT_EN 0x7, every
sample (300, -200), peer 2 sending a small nonzero error (each part within
+-5) in every frame:

- lane 2's error words are sampled 0.3 cycles after the edges 4346, 4363,
  4380 and 4397; taking the framing as 4.7 cycles for the first three and
  5.7 for the fourth (where each lands depends on the write pointer against
  core_clk), with 4 cycles more to the unit, stream 2's unit takes them in
  cycles 4355, 4372, 4389 and 4407;
- the pass for the error taken in 4372 starts in 4389, the cycle in which the
  next one is taken, and writes at edges 4395 to 4412; the pass that starts at
  the next boundary, 4412, takes the errors of 4389 and 4407, waits for the
  first history entry of the second until 4419 and writes at edges 4424 to
  4441;
- the first symbol with all the changes of the error sampled after 4380 has
  its second sample at the pins in cycle 4436 or later, 55.7 cycles after the
  sampling edge, where the earlier figure gave 54.

Both settings meet the corrected figure (66 cycles to the second sample at
TAPS 18) with 10 and 10.3 cycles to spare. In both the error was taken in the
cycle in which a one-error pass started, and its own pass waited for the
history of the next error, which joined it. The earlier figure allowed for a
pass in progress, a tap access at its boundary and the history stalls of the
error's own pass, and fell short of both.

The latest case
---------------

An error is taken in cycle a. A pass takes the whole queue, so the error's own
pass is the first to start after a. The pass in progress at a started at a at
the latest and ends at its boundary by a + TAPS + 5, if its own errors'
history is in time; a tap read at that boundary adds 3. The error's own pass
then starts by a + TAPS + 8, and the latest error that can still join it is
taken in the cycle before. That error's first history entry is in the unit
12 cycles after it was taken. The pass issues one tap a cycle and takes two
taps from each entry, so the entries may come late against the issue by the
stall g of the regressor's grants (below) and no more. Tap TAPS-1, issued
last, is held by the bank and the tap register 5 cycles after its issue. The
filter reads tap TAPS-1 in the fifth cycle after the pin cycle of a symbol's
second sample. Adding up::

  second-sample pin cycle >= a + (TAPS + 8) - 1 + 12 + g + (TAPS - 1) + 5 - 5
  = a + 2 x TAPS + 18 + g

With a = R + 10 for the local stream (R the alignment read) and a at most
S + 9.7 for a lane (S the sampling edge: framing up to 5.7, the regressor's
age check 2, the top's and the partition's boundary registers 2), and g = 2,
that is R + 2 x TAPS + 30 and S + 2 x TAPS + 29.7.

The pass in progress ends in time when the error before ours came at least 15
cycles earlier: its history entries are then in the unit by cycle
a - 15 + 12 + 2i + g for entry i, and the pass, started at a at the latest,
needs entry i for tap 2i in cycle a + 1 + 2i, which holds for a grant wait of
up to 4. This is the spacing condition of the specification.

For errors exactly a frame apart, as the local stream's are while its timing
holds, the next error is taken 17 cycles after ours, before the latest
joining time at TAPS 18, so there the figure is 8 cycles longer than such
errors need (58 to the second sample with the grant wait). The figure does
not take that in, since a lane's errors need not be exactly a frame apart.

Grant wait
----------

The regressor serves the four update units from both ports of both history
buffers. Each unit's burst engine asks in each cycle for the buffer of its
next entry; per buffer the first unit from the turn gets port 1 and the
second port 0, unless port 0 writes a history entry in that cycle, and the
turn moves past the newest grant. How late a burst's entries can be granted
depends on the other units' bursts, both turns and the history writes, so it
was enumerated on a cycle model of that logic (tests/grant/grant_model.c).

The model first runs beside the RTL of ``meq_regressor`` (TAPS 18) in the
simulator on random requests of the four units, at most two bursts
outstanding per unit as an update unit keeps them, and random history
writes, and the two must grant the same units in every cycle (``make
grant-cosim``, 200,000 cycles at each of three loads: requests in 3, 8 and
20% of cycles with samples in 25, 50 and 90%). A copy of the model that
forgets the write port must fail there (``make grant-cosim-bad``).

The enumeration (``make grant-delay``) starts unit 0's burst with its request
at the regressor in cycle 0, so that entry i is granted in cycle 1 + i when
nothing is in the way and is in the update unit 8 cycles after its grant. It
goes through:

- unit 0's earlier burst: none, or requested 15 or 16 cycles before;
- each other unit: no burst, one burst requested in a cycle from -13 to 13,
  or a burst after burst from such a cycle on (a request in every cycle, more
  than any update unit asks for);
- the turn of each buffer (all 16 pairs, before any request);
- each of a frame's four history writes absent, early or late in its pair of
  pin phases, and the frame's phase against cycle 0.

The stall of a burst is the largest (grant cycle of entry i) - (1 + 2i) over
its entries: the cycles by which the pass's issue, one tap a cycle from the
first entry's arrival, waits for entry i. The run fails if a burst does not
finish or if any stall exceeds the 2 cycles that the loop delay allows, and
``make grant-delay-bad`` must see it fail against a limit of 1.

Results
-------

Run ``make grant-delay GRANT_BURST=N GRANT_THREADS=T GRANT_DIR=build/grant-N``
at commit fa0e0ac for N = 9 (TAPS 17 and 18, the RTL's) with 4 threads, 4
(TAPS 7 and 8) with 3 and 10 (TAPS 19 and 20) with 4, side by side (about an
hour each). Each first ran the co-simulation and its bad copy::

  PASS grant-cosim load 3/25: cycles 200000, cycles with grants 139764, writes 24881, mismatches 0
  PASS grant-cosim load 8/50: cycles 200000, cycles with grants 193139, writes 49871, mismatches 0
  PASS grant-cosim load 20/90: cycles 200000, cycles with grants 199951, writes 90292, mismatches 0
  PASS grant-cosim-bad: the bad model fails (exit 1): cycles 20000, cycles with grants 19996, writes 8976, mismatches 16452

Each enumeration went through 10,996,722,000 cases, a third for each choice
of unit 0's earlier burst, all of which finished their burst, and ended with
``PASS: no stall over 2 cycles``. Bursts by stall:

=====  ==================  ===========  ======  ====================
Burst  Unit 0's earlier    Stall 1      Stall   Last entry granted
       burst                            2       late by at most
=====  ==================  ===========  ======  ====================
9      none                112,297,232  20,736  4
9      15 cycles before    117,999,136  82,944  4
9      16 cycles before    117,914,544  82,944  4
4      none                56,640,329   20,736  2
4      15 cycles before    64,539,024   82,944  2
4      16 cycles before    64,498,496   82,944  2
10     none                108,105,699  20,736  4
10     15 cycles before    113,588,336  82,944  4
10     16 cycles before    111,633,104  82,944  4
=====  ==================  ===========  ======  ====================

The rest of each third has no stall. Every stall of 2 is a first entry
granted 2 cycles late (the counts are equal), and all but a few thousand of
the stalls of 1 are a first entry granted 1 cycle late (6,912 at burst 9
without an earlier burst come from a later entry). The first case in loop order
with a stall of 2, at burst 9 without an earlier burst: units 1 to 3 each
request one burst in cycle 0 with unit 0, the even buffer's turn at unit 1
and the odd buffer's at unit 0, and the one history write falls in cycle 2
(symbol 0's second sample early in its pair, cycle 0 at frame phase 2). All
four first entries lie in the even buffer, which grants two in cycle 1; in
cycle 2 the write leaves it one port for the two that wait, and unit 0 is
granted in cycle 3. ``make grant-delay-bad`` at the same commit (other units
within 2 cycles, limit 1) fails as it must: ``FAIL: a stall of 2 cycles, over
the 1 allowed``.

What this does not cover
------------------------

- The bound is derived; no bench run is known to reach it, and the two
  settings above stay 10 cycles inside it.
- The grant wait is enumerated over other units' requests within 13 cycles of
  the burst's and at most one earlier burst of the same unit; requests further
  away are taken to change nothing but the turns, which are enumerated
  whole. The model agrees with the RTL on random traffic at TAPS 18; at burst
  lengths 4 and 10 only the model's constant changes, and the RTL was not run
  beside it there. Burst lengths 5 to 8 (TAPS 9 to 16) were not enumerated.
- The spacing condition is stated at the pins. Across a resynchronization the
  local stream's error words can come closer (the old timing's last read and
  the new timing's first), and for the error after such a pair the figure is
  not derived.
- The framing's lower end, 4.7 cycles in the specification, is one rx_clk
  cycle plus three core cycles; at +100 ppm the rx_clk cycle is 1.6998 core
  cycles, so the framing can be a fraction of a thousandth of a cycle under
  4.7. The loop delay uses the upper end only.
