Elastic-buffer and alignment-buffer occupancy at +-100 ppm
==========================================================

Each receive lane writes its non-skip words into an elastic buffer of 8
entries on rx_clkN, and the core side takes every word as soon as the
synchronized write pointer shows it. The deframed partial sums then wait in
the lane's alignment buffer, one entry per symbol in 256, until the combiner
reads all four buffers at the read delay. This run measured both buffers on
the RTL of ``meq_top`` with every rx_clk at +100 or -100 ppm against
core_clk and with lane 2 trailing lane 0 by 200 symbols.

Run
---

``make elastic`` at commit c7aa114, from a clean checkout with an empty
HOME, followed by ``make elastic-bad``. The pair took 3 min 26 s on four
threads. Building the testbench in Verilator took about 3 min 12 s, and
the four settings ran side by side in 2.4 to 2.5 s each. The results are
in build/elastic/results.jsonl, results.csv and results.txt.

From commit cc3875c the run goes through the project's simulator (see
tools/README.rst) instead of a Verilator build. It compiles and runs each
setting in about 1.2 s, so the pair takes about 5 s, and every figure of the
table below came out the same. The release run repeated it (runs/release-1.0.rst).

The run is ``test=elastic`` of the top-level testbench, wrapped by a probe
(tests/elastic/elastic_tb.sv) that reads the state of the rx FIFOs and the
alignment buffer by hierarchical reference. The taps are loaded, adaptation
is off, the read delay is 64 frames and every output check of the bench
stays on. The peers use the front end's frame pattern (pattern 3, seed 1),
so the lanes differ only by their delay.

=========  ========  ========  ========
Setting    rx_clk0   rx_clk1   rx_clk2
=========  ========  ========  ========
fast       +100 ppm  +100 ppm  +100 ppm
slow       -100 ppm  -100 ppm  -100 ppm
mixed      +100 ppm  -100 ppm  +100 ppm
mirror     -100 ppm  +100 ppm  -100 ppm
=========  ========  ========  ========

The lane delays are 1.000, 5.000 and 9.000 us, which puts lane 1 100
symbols and lane 2 200 symbols (850 core cycles) behind lane 0. The
measured distance between lane 0's and lane 2's write of the same symbol is
199.53 to 200.24 symbols, because words leave the peer on rx_clk edges. The
window opens at frame 74, after every lane has locked and LANEn_STAT has
been cleared, and lasts 8,000 frames (1,280.0 us, 64,000 payload words per
lane).

The offsets are set against the bench's core_clk. Its period of 9.412 ns is
25 ppm slower than 106.25 MHz, so the peers' clocks run at +75.0 and -125.0
ppm of 62.5 MHz. The probe measures each rx_clk period over the window
against the core_clk period, and the run fails unless that is within 1 ppm
of the setting.

Measured quantities
-------------------

=======================  ===================================================
Quantity                 Measured as
=======================  ===================================================
rx side occupancy        write pointer less the synchronized read pointer,
                         at every rx_clk edge
core side occupancy      synchronized write pointer less the read pointer,
                         at every core_clk edge (the figure that
                         ``LANEn_STAT.FIFO_HIGH`` keeps)
skip words dropped       words with skip set in the rx side's pin register
corrections              skip words beyond two in each group of eight
                         payload words, summed over the window
alignment occupancy      at each read of symbol n, the source's entries from
                         n to its newest symbol written, counting a write in
                         the read's own cycle, which is forwarded
=======================  ===================================================

At no offset a lane carries ten words per frame, eight of payload and two
skip words, so one correction is one rx_clk cycle gained or lost, every
10,000 words at 100 ppm. An alignment occupancy of 256 would mean that the
read meets the last entry before it is overwritten, and 0 or less that the
symbol has not been written yet.

Results
-------

From ``make elastic`` at commit c7aa114. Elastic-buffer figures are in
words (depth 8), alignment-buffer figures in symbols (depth 256).

=======  =====  ========  =======  =========  =========  =====  ===========  ==========
Setting  Lane   rx_clk    rx side  core side  FIFO_HIGH  Skips  Corrections  Alignment
=======  =====  ========  =======  =========  =========  =====  ===========  ==========
fast     0      +99.999   1 to 3   0 to 1     1          16008  +8           226 to 227
fast     1      +100.000  1 to 3   0 to 1     1          16008  +8           126 to 127
fast     2      +99.999   1 to 3   0 to 1     1          16008  +8           26 to 27
fast     local                                                               255
slow     0      -100.000  1 to 3   0 to 1     1          15992  -8           226 to 227
slow     1      -100.000  1 to 3   0 to 1     1          15992  -8           126 to 127
slow     2      -100.000  1 to 3   0 to 1     1          15992  -8           26 to 27
slow     local                                                               255
mixed    0      +99.999   1 to 3   0 to 1     1          16008  +8           226 to 227
mixed    1      -100.000  1 to 3   0 to 1     1          15992  -8           126 to 127
mixed    2      +99.999   1 to 3   0 to 1     1          16008  +8           26 to 27
mixed    local                                                               255
mirror   0      -100.000  1 to 3   0 to 1     1          15992  -8           226 to 227
mirror   1      +100.000  1 to 3   0 to 1     1          16008  +8           126 to 127
mirror   2      -100.000  1 to 3   0 to 1     1          15992  -8           26 to 27
mirror   local                                                               255
=======  =====  ========  =======  =========  =========  =====  ===========  ==========

The rx_clk column is the measured offset in ppm against core_clk. In every
setting no word was lost to a full buffer, no read found an empty entry, no
lane lost lock (``LANEn_STAT.LOCK_LOSS`` 0), every one of the 32,000 reads a
setting took all four entries, and the bench's checks of the soft output
and the transmit lanes passed. ``FIFO_HIGH`` equals the core side's largest
occupancy in every lane. Each lane made 8 corrections, which is what 100
ppm gives over 80,000 words.

The offset changes only the number of skip words (16,008 against 15,992),
never the occupancy, because the core side reads faster than any lane can
write. The rx side sees up to two more words than the core side, the words
still on their way through the pointer synchronizers.

Margins
-------

The margin at the empty end is the smallest occupancy, and at the full end
the depth less the largest occupancy.

===================================  ==========  =========
Buffer                               Empty end   Full end
===================================  ==========  =========
elastic buffer, rx side              1 word      5 words
elastic buffer, core side            0 words     7 words
alignment, lane at 1 us (lane 0)     226         29
alignment, lane at 5 us (lane 1)     126         129
alignment, lane at 9 us (lane 2)     26          229
alignment, local sum                 255         1
===================================  ==========  =========

The latest lane could arrive 26 symbols (1.04 us) later before a read finds
its entry missing, so a read delay of 64 absorbs a lane delay of up to
about 10.0 us. The local buffer holds 255 entries at every read, one short
of being overwritten, as the specification's order of read and write at
delay 64 provides. A peer computes its partial sum of a symbol in the same
frame as the block computes its own and then frames and sends it, so a
lane's buffer never holds more entries than the local one.

Bad inputs
----------

``make elastic-bad`` passed: each bad input failed with its own line.

=========================================  ===================================================
Bad input                                  Failing line
=========================================  ===================================================
fast, lane 1 at +1,000 ppm                 setting fast, lane 1: rx_clk at +1000.000 ppm against
                                           core_clk, the setting asks +100 ppm
slow, 260 symbols of skew                  setting slow, lane 2: alignment buffer underflow
                                           (down to -34 symbols, 32000 reads not summed)
results without the mixed setting          missing setting mixed
results with a line of free text           unparsed line 4
results with a word lost (slow, lane 2)    elastic buffer overflow (1 words lost, occupancy up
                                           to 9 of 8)
results with 3 corrections (mirror, 0)     too few corrections (-3, at least 5)
results with an empty alignment entry      alignment buffer underflow (down to 0 symbols, 0
(mixed, lane 2)                            reads not summed)
=========================================  ===================================================

The +1,000 ppm lane does not disturb the design: the core side still drains
its buffer and the corrections rise to 80. Only the check of the setting's
offset fails, so that input shows that an offset outside +-100 ppm is not
reported as one inside. The skew of 260 symbols also fails the bench's own
check of ``soft_valid``.

Failures on the way
-------------------

The first run measured every rx_clk at 16.000 ns whatever its setting, and
2 corrections in each lane (the 25 ppm of the bench's core_clk). A peer's
clock takes its period from ``ppm`` only when it starts, and the bench sets
the offsets after the clocks have started, a weakness that the record of
the first runs of the top-level testbench already lists. The peer now has ``set_ppm``, which retimes its clock
from the next edge, and ``test=elastic`` uses it. The other runs still set
``ppm`` directly, so their stimulus is unchanged. All 12 runs of
tests/run_bench.sh and the 8 broken expectations of ``make bench-bad`` pass,
and the sign-off command's bench check passed 19 of 19 items on the changed
testbench. With a copy of the testbench in which every peer takes its
offset at once, all 12 runs also passed. That copy was not committed.

The first ``make elastic-bad`` passed both simulated bad inputs. The
changed value was appended after the setting's own plusarg, and the
simulator takes the first one. The runner now replaces the value.

Lane 1 at -100 ppm shows 8 groups with three skip words and 16 with one,
where the other lanes show only 8 with one. Its group boundary falls on a
word that, in some rx_clk phases, waits one edge behind the word before it,
so as the phase drifts that word leaves one edge later and later returns,
and each such pair cancels. The check counts the net corrections.

Routed netlists
---------------

``make elastic-netlist`` runs the same four settings on the routed netlists
that ``make final-all`` leaves, the top's final netlist with the partition's
final netlist as module ``meq_stream``, the kit's cell models and the kit's
SRAM models. The probe is left out, because synthesis flattens or removes
the names that it binds (the FIFO pointers, ``full``, ``available`` and the
alignment buffer's ports). The run is the top-level testbench alone with
``test=elastic``, so the window, the offsets, the 200 symbols of skew and
the 8,000 frames are those of the RTL run. No setting was shortened.

Each setting is judged on what the bench itself prints.

=========================  ==================================================
Item                       Passes when
=========================  ==================================================
bench verdict              BENCH PASS with no error count, no ERROR line
                           (the bench's own checks and any ``$error``) and
                           exit 0, within 600 s
setting                    the run names its setting and 8,000 frames, and
                           the three lanes run at the setting's offsets
``LANEn_STAT.FIFO_HIGH``   1 to 7 words in every lane, below the depth of 8
``LANEn_STAT.LOCK_LOSS``   0 in every lane
=========================  ==================================================

The bench clears LANEn_STAT two frames before the window opens and reads it
8 cycles after the window closes. A missing netlist, status line or setting,
an unparsed line and a status field read as unknown each fail the run. The
occupancy figures, the margins and the corrections stay those of the RTL run
above.

The cells run with no delay (``UNIT_DELAY`` empty, specify blocks off) in
four states, and every register and SRAM starts at X. The run therefore
checks the function of the routed gates and their way out of reset from an
unknown state, through the lanes, the alignment buffers, the partitions and
the register port, and the status registers as the bench reads them. It
does not check the occupancy figures, metastability in the pointer
synchronizers, jitter or wander of the lane clocks, or any timing of the
routed paths and clock trees. With no delays every bit of a pointer crosses
in the same step, as on the RTL. The flow's final netlist also leaves out
the fill, tap, decap and antenna cells, which carry no function.

Results
~~~~~~~

From ``make elastic-netlist elastic-netlist-bad`` at commit a94460d on the
routed netlists of release 1.2 (layouts of commit dc167ab, SHA-256
beginning 62205d807c24 for the top and b55c48edfc0e for the partition),
with an empty build cache. The results are in
build/elastic/netlist/results.jsonl and results.txt.

=======  ================  ================  =====  ========
Setting  FIFO_HIGH         LOCK_LOSS         Bench  Run time
         (lanes 0, 1, 2)   (lanes 0, 1, 2)
=======  ================  ================  =====  ========
fast     1, 1, 1           0, 0, 0           pass   17.0 s
slow     1, 1, 1           0, 0, 0           pass   20.7 s
mixed    1, 1, 1           0, 0, 0           pass   18.4 s
mirror   1, 1, 1           0, 0, 0           pass   16.4 s
=======  ================  ================  =====  ========

Each setting made 226,164 output checks with 32,054 soft symbols valid, the
same counts as ``make elastic`` on the RTL at the same commit, and
``FIFO_HIGH`` is the RTL run's figure in every lane. ::

  fast: 8000 frames, bench pass, 0 errors, exit 0, 17.0 s, commit a94460d
  mixed: 8000 frames, bench pass, 0 errors, exit 0, 18.4 s, commit a94460d
  total run time 37.5 s
  PASS elastic-netlist

Two settings run side by side, and only one at a time builds, which takes
two to three threads for about 5 s. Sampled every 0.1 s, with the
runner's own threads that read the simulator's output counted in, the
running threads were at most 3 in 486 of 534 samples, 4 in 41 and 5 or 6
in 7. The pair of targets took 1 min 14.5 s with 2 min 36.6 s of user
time (2.1 cores on average).

Bad inputs
~~~~~~~~~~

``make elastic-netlist-bad`` passed in 37 s after the good run, and each
bad input failed with its own line. The three damaged copies of the top tie
one flop's D pin high and run one setting each.

=========================================  ===================================================
Bad input                                  Failing line
=========================================  ===================================================
mixed, lane 1's ``fifo_high[3]`` flop      setting mixed, lane 1: FIFO high mark reaches the
tied high                                  FIFO depth (8, depth 8 words)
slow, lane 2's ``lock_loss`` bit 0 flop    setting slow, lane 2: lane 2 lost lock 1 times in
tied high                                  the run
fast, lane 0's buffer entry 3, bit 5,      setting fast: the testbench ended fail with 3979
tied high                                  errors, 16 ERROR lines and exit 0
no partition netlist                       missing routed netlist .../absent/6_final.v (make
                                           final-all builds it)
results with FIFO_HIGH 8 (mixed, lane 1)   FIFO high mark reaches the FIFO depth
results with LOCK_LOSS 1 (fast, lane 2)    lane 2 lost lock 1 times in the run
results with FIFO_HIGH unknown (slow, 0)   LANE0_STAT.FIFO_HIGH read as x
results with the bench failed (mirror)     the testbench ended fail with 3 errors
results of 100 frames (fast)               100 frames in the window, the RTL run takes 8000
results without the mirror setting         missing setting mirror
results with a line of free text           unparsed line 3
=========================================  ===================================================

In both status cases the bench's own check failed as well
(``LANE1_STAT.FIFO_HIGH is 8`` and ``LANE2_STAT.LOCK_LOSS is 1, expected
0``), with no other error, and the runner's own reading of the status lines
names the lane and the register.

With the damaged buffer entry the status registers read as in the good run
(``FIFO_HIGH`` 1, ``LOCK_LOSS`` 0), and only the bench's output checks
caught it, starting with soft symbol 1 at -3932 against -3996.

Both targets together take about 1.3 min, so CI runs them after ``make
final-all`` beside the RTL run (``ci-checks``), which brings CI from about
37 to about 38.3 of its 45 minutes. ``make signoff`` runs them among its own
checks.

Weaknesses
~~~~~~~~~~

* ``FIFO_HIGH`` is 1 in every lane, far below the bound of 7, so the status
  check catches only a gross fault such as a stuck bit or a stalled read
  side. A read side slowed by a few words would pass it, and only the RTL
  run measures the margin.
* A fault in the data path passes the status check, as the damaged entry
  shows, and is caught only by the bench's output checks.
* The runner trusts the values that the bench prints after its register
  reads and does not read the registers itself.

Not checked
-----------

* Occupancy on the RTL only, in zero-delay simulation. The routed netlists
  run the same settings without the probe, as the section above describes,
  and neither run has metastability in the synchronizers.
* Each rx_clk holds a constant frequency, with no jitter or wander, and the
  lane delays do not change during the window.
* One frame pattern and seed, the read delay of 64 only, and lane 0 always
  the earliest lane.
* No lane or core reset and no lock loss inside the window.
* The Gray-bus skew of the same report is measured by the layout checks,
  not by this run.

runs/runs.csv has no row for this run, because its columns are those of
the layout runs.
