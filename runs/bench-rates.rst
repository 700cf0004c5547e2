Testbench at the lanes' real rates
==================================

The top-level testbench drives the three receive lanes from peer models, each
with its own recovered clock. A lane's offset is stated against 1.7 periods of
the bench's own core_clk (9.412 ns, 25 ppm slow of 106.25 MHz), which is the
length of a lane word at no offset, so a lane at X ppm has an rx_clk period of
1.7 x 9.412 ns / (1 + X x 1e-6).

Cause
-----

The peer model takes an offset only when its clock starts or through its
retune call. Eight runs (traffic, workload, lanes, late, resets, ages, sweep
and overlap) assigned the offset directly after the clocks had started, so
their lanes ran at the peer's nominal 16 ns word, +25.0 ppm against the
bench's core_clk, whatever the run said. That figure follows from the peer's
period and was not measured. The regs, delays and fresh runs set no offset,
and only the elastic-buffer run had applied its offsets. At 100 ppm a lane also moves by one word only about once in 1,000
frames, so the runs of a few hundred frames met at most one such correction,
and none on purpose near a reset or a lock.

Fix
---

Every run now states each lane's offset before the lanes start, and the
peers' clocks start with it. A change in mid-run goes through the retune
call. The offsets cover both signs and both ends of the range. The lanes run
restarts lane 0 at the other end after its clock stop, and the resets run
changes all three lanes in mid-traffic after its first core reset. Every run
prints a line ``lane offsets against 1.7 core_clk periods`` and a line
``rate: lane N runs at X ppm from T ns`` for each stretch.

The bench measures each lane's rx_clk against core_clk for every stretch at a
constant rate, from the first rising rx_clk edge after an offset is set or the
clock restarts to the last edge before the next change or stop. The stop of
lane 0 in the lanes run is left out. The rx period is the span over the edge
count, and the core_clk period is the sum of the core_clk intervals over the
same time, leaving out any interval across a stopped core_clk. Both spans end
on whole picoseconds, so the stretch is resolved to 1e6 x (1 ps / rx span +
1 ps / core span). A stretch fails the run when it lies more than 1 ppm from
its offset, or when that resolution is coarser than 0.1 ppm, which needs
about 20 us. Each stretch is printed with its lane, times, edges, measured
ppm, offset, deviation and resolution.

The peer model also sends one payload word an rx_clk cycle late (a skip word
added) or early (a skip word dropped) on command, from a given time on. The
bench places one correction of each sign on a lane around these events:

* each lock on the first mark after a bring-up or a core reset, on every lane,
  one correction from about the cycle in which the mark reaches the pins and
  the other from a frame later, the late one first on lanes 0 and 2 and the
  early one first on lane 1,
* each relock on a superframe mark after a lane outage,
* each lane reset, from the cycle after the release and a frame later,
* each change of the read delay, and the peer's read delay change and the
  clock restart of the lanes run.

Each correction is printed with its cycle, frame, lane, sign and word, and the
run fails when one is not made within four frames of its start, or when the
peer makes one that the bench did not place. The elastic buffer stores no skip
word, so these cases move its fill by one word while the event is handled.
Every other expectation of the bench is unchanged, and no case failed on the
design.

Runs
----

Commit 9335899, ``tests/run_bench.sh``, with the forwarded-entry case merged
in (see below): the build took about 4 minutes and the twelve runs passed in
10.2 s together (12.4 s with the release bench).
Offsets are in ppm, with the offset after a change in mid-run second. The
corrections are given by the core cycle of the late and the early one on
lanes 0, 1 and 2, or by the frame counted from the last synchronization.

===============  ======  ======  ======  =========  =========  =====  ================================================
Run              Lane 0  Lane 1  Lane 2  Stretches  Worst dev  Time   Corrections, late / early (core cycle)
===============  ======  ======  ======  =========  =========  =====  ================================================
regs             0       0       0       3          0.0023     0.3 s  none, since the lanes carry no payload
traffic, seed 1  +42     -55     -74     3          0.0030     0.7 s  lock 1630/1654, 1528/1518, 1527/1553
traffic, seed 8  +71     +92     +13     3          0.0029     0.7 s  lock 1473/1496, 1883/1873, 1665/1688
delays           -100    +100    -30     3          0.0014     1.1 s  lock at frames 1 and 2, then each of the five
                                                                      read delay changes on every lane (to 2 at
                                                                      frame 5, to 1 after the forwarding sweep at
                                                                      frame 1026, then to 17, 63 and 64)
workload         +40     -60     +100    3          0.0011     0.6 s  lock 1514/1538 (lane 0 on the mark), 1477/1467,
                                                                      1471/1495
lanes            +100,   -100    +100    4          0.0010     0.6 s  lock at frames 2 to 54, clock restart
                 -100                                                 6648/6651, peer's read delay change 8315/8334,
                                                                      relock 10164/10187, 10607/10595, 11013/11038
late             +100    -100    0       3          0.0019     0.6 s  lock at frames 1 and 2, relock of lane 2
                                                                      14471/14492 (on the mark)
fresh            +100    -100    -50     3          0.0032     0.6 s  lock at frames 0 to 2, lane 0 reset 3140/3162
                                                                      and relock 5772/5797, lane 2 reset 7492/7514
                                                                      and relock 10124/10153
ages             0       0       0       3          0.0027     0.6 s  lock at frames 1 and 2
resets           +70,    -100,   +100,   6          0.0077     1.1 s  lock and three core resets (three pairs each
                 -40     +100    -100                                 at frames 1 to 5), lane resets 5841/5860,
                                                                      7321/7337 and 8851/8875, relock at frames
                                                                      513 to 517
sweep            -100    +100    +59     3          0.0003     1.7 s  31 locks (bring-up and 30 core resets), 42
                                                                      lane resets and 3 relocks, 276 in all
overlap          +50     +19     +33     3          0.0014     1.5 s  lock at frames 1 and 2
===============  ======  ======  ======  =========  =========  =====  ================================================

The worst deviation of a run is the largest distance
in ppm of any stretch from its offset. Over all runs it is 0.0077 ppm (the
resets run, lane 1 at +100 ppm after the change), and every stretch was
resolved to 0.0050 to 0.0330 ppm. The traffic, sweep and overlap runs draw
their offsets from the run's seed. The workload run still prints
``FIGURE cycles_per_symbol 4.2500``. All 416 corrections that the runs placed
were made.

The elastic-buffer run (``make elastic``, four settings of 8,000 frames) passed
with every lane within 0.0003 ppm of its offset over one stretch of 1,305 us,
and ``make elastic-bad`` passed. Its corrections fall at the lock, before its
measurement window opens at frame 74, so its occupancy and correction counts
are those of the release.

Merge with the forwarded-entry case
-----------------------------------

The delays run had gained a sweep for lane 1's forwarded alignment entries
on another branch, described in the record of the testbench cases for the
mutant survivors. It stopped lane 1's clock and restarted it at eight phases
against core_clk by setting the peer's stop flag directly, which the rate
check does not see as a restart, and it changed the read delay to two frames
right after the lock. Merged, the run failed twice::

    ERROR at 13416.806 ns (cycle 1425): bench sequencing: lane 0 late correction near the read delay change to 2 placed while the one near the lock on the first mark is due
    rate: lane 1 from 53.449 to 106866.180 ns, 6667 edges, -1442.380 ppm against 1.7 core_clk periods of 9.4120 ns, offset +60.000 ppm, deviation -1502.3805 ppm, resolution 0.0187 ppm

Routing the restarts through the rate check would not have been enough,
since each phase lasted about 21 frames (3.4 us), which resolves a stretch
only to about 0.6 ppm. The sweep now reaches the phases without stopping the
clock. A frame holds exactly ten lane words at no offset, so lane 1's phase
against the frame and core_clk moves only by its offset, one whole word in
1e6 / (10 x offset) frames. Lane 1 runs at +100 ppm (it was +60), and the
sweep steps its delay from 96 to 168 ns, two frames a step, for 1,020 frames,
in which the phase slips by a whole word. Every phase is passed at 0.32 ns
intervals, where the restarts gave eight. The clock never stops, so lane 1 is
measured over one stretch of 270 us like the other lanes, and the
resolution rule is unchanged. A lane offset under 50 ppm fails the run,
since the sweep would not cover a whole word. The read delay changes wait
until the corrections already placed have been made, and each change places
its own pair on every lane. The rest of the run keeps its place in the
superframe, four superframes later, and its watchdog is eight superframes
instead of four.

The lane delay steps of the sweep get no corrections. They are not among the
events above, and a correction in the sweep would move the very write whose
timing it sets. The run now takes 1.1 s instead of 0.7 s.

The overlap run also gained a case for mutant 30 of the top, eight queued
errors of stream 0 at step shift 2. Its steps are tracked exactly and it
places no correction, since the read delay does not change (only the step
shift is written).

Bad inputs
----------

``tests/bench_bad.sh`` ran eleven wrong expectations, each of which ended in
BENCH FAIL with its check's message (11 passed, 0 failed, again on commit
67b708d with the merged bench). The overlap run's new tap check for stream 0
has no wrong expectation of its own here, and the mutant copy is the input
on which it was seen to fail. The three new ones:

=========  ==========================================================  =================================================================
Break      Wrong expectation                                           Failing line
=========  ==========================================================  =================================================================
offset     resets run: the mid-run offsets assigned without retune     rate check: lane 0 runs at +69.998 ppm from 114256.210 to
                                                                       219819.460 ns, +109.9978 ppm from its offset of -40.000 ppm
short      resets run: lane 0 at 0 ppm for 2 us before -40 ppm         rate check: lane 0 stretch from 114256.210 to 116240.260 ns is
                                                                       too short to judge (125 edges, resolution 1.008 ppm)
unmade     late run: a pair placed on lane 2 while it is silent        bench sequencing: lane 2 made no late correction within 4 frames
                                                                       near the silence of lane 2
=========  ==========================================================  =================================================================

Found on the way
----------------

In Verilator 5.046 ``$realtime`` multiplied by a constant came out truncated
to whole nanoseconds, while ``$realtime`` alone kept its picoseconds. The
bench's and the peers' word times had used that product, so every word's
ready time had been rounded to the nanosecond. The first rate check read the
edges the same way and saw deviations of up to 16 ppm on runs of 100 us. Both
now read the time into a variable first.

Sign-off
--------

``signoff run ... --only lock,design,bench -j 4`` passed at both levels
(lock, design with 12 runs, bench with every run ending in BENCH PASS and
``bench_cycles_per_symbol=4.25``). ``--only lock,design,bench,coverage,mutants``
then passed at both levels, with the scores of release 1.2:

==========  =====================  =====================  ===================  ===================
Level       Mutants, all           Mutants, control       Lines                Branches
==========  =====================  =====================  ===================  ===================
meq_top     26 of 30 (86.7%)       19 of 20 (95%)         1,154 of 1,168       419 of 427 (98.1%)
                                                          (98.8%)
meq_stream  28 of 30 (93.3%)       17 of 20 (85%)         305 of 305 (100%)    122 of 123 (99.2%)
==========  =====================  =====================  ===================  ===================

The partition's survivors are those of release 1.2 (3, 28, 95, 107 and 109).
At the top, mutant 11 (the forwarded entry's gate enable with its reset term
stuck at 1) is now caught by the fresh run, and mutant 30 survives where the
workload run caught it at release 1.2. Mutant 30 inverts bit 0 of the q-by-q
product of the second error slot in stream 0's update unit, so only a pass
that applies two queued errors can show it, and at the workload's step shift
of 8 a gradient that is one off changes a tap's step in about one case in
256. Run again with that mutant, the release bench's workload failed on 7 of
stream 0's 18 taps (tap 0 reads ff4cfbc3, expected ff4dfbc3), and this
bench's workload passes with all 54 adapted taps equal to the reference.
Which errors pair depends on when lane 0's errors reach the update unit, and
that moved with the lanes' real rates, the corrections and the word times now
kept to the picosecond. That cause is inferred, since which passes paired in
either run was not traced. The other top survivors are 13, 23, 24 and 96, as
at release 1.2. These scores are those of the rate bench before the merge.
On the merged bench (commit c01007e), with the case for mutant 30 in the
overlap run and the forwarded-entry sweep in the delays run, the same items
passed at both levels: the top catches 27 of 30 (survivors 13, 23, 24) and 19
of 20, the partition 28 of 30 and 18 of 20 (107 set aside), with coverage as
above. ``make elastic`` and ``make elastic-bad`` passed on it too.

Not checked
-----------

* The regs run has no corrections, since its lanes carry no payload words.
* A correction is reported by the peer model that makes it. The bench does
  not count the skip words at the pins to confirm it independently.
* Of the 144 late corrections around a lock or relock, 22 moved the mark word
  itself and the others a word within a frame of it. No early correction
  moved the mark word.
* The peers' clocks have no jitter or wander, and a stretch's rate is
  constant by construction, so the rate check confirms the stimulus, not the
  design.
* The overlap run's eight queued errors are judged by the taps at the end, which
  are the same whichever errors pair. That a two-error pass happened was
  shown only by the mutant copy failing, not by the bench itself.
* The elastic-buffer run on the routed netlists (``make elastic-netlist``) and
  the sign-off's gate-level bench runs ran with this bench only in release
  run 1.3 (runs/release-1.3.rst).
