Release run 1.3
===============

Release 1.3 is commit 1c59579. It changes the testbench, the project's own
checks and the hand-off views, and no RTL: every bench run now drives its
lanes at the offsets it states and checks their rates, the peers send one
word early or late near every reset, read-delay change and lock, two
surviving mutants of the top are caught by new cases, the elastic-buffer run
also runs on the routed netlists, and the hand-off comparison leaves the
resets out with its reason. No run failed on the design, so no RTL or layout
change was needed, and the layouts are those of release 1.2.

The release run took a fresh clone of 1c59579 with an empty build folder and
an empty HOME and ran ``make signoff SIGNOFF_ARGS=--record "CROSSING_RUN=release
run 1.3"``: both levels synthesized and laid out, the full sign-off of
``meq_stream`` and then ``meq_top``, each with its edge-fed IR-drop run, and
the own checks (layout checks, the Gray-bus check and its bad inputs, the
elastic-buffer run on the RTL and on the routed netlists with its bad inputs,
the hand-off views with their check and comparison, and the crossing report).
It started at 08:44 and ended with exit 0 at 09:31, on 4 threads a run, while
the CI run of the same commit went on beside it. ``signoff run --release``
then ran at both levels on the same build.

The routed DEFs of the release build are byte for byte those of release run
1.2::

  603b72b40609baf1...  build/meq_stream/results/sky130hd/meq_stream/base/6_final.def
  66edf9911c8c40ec...  build/meq_top/results/sky130hd/meq_top/base/6_final.def

Verdicts
--------

=============  =========================================  =========================================
Level          ``make signoff`` (full sign-off)           ``signoff run --release``
=============  =========================================  =========================================
meq_stream     SIGNOFF PASS, 28 checks passed             SIGNOFF PASS
meq_top        SIGNOFF OPEN, 29 passed, open: goals       SIGNOFF FAIL, 30 passed, failed: goals
=============  =========================================  =========================================

The one open item is the top's die-area goal, unchanged since release 1.1
(4,877,852 um2 against 4,150,000 um2). It stays in signoff/pending, and
``meq_top`` is not signed off.

Before and after
----------------

=====================================  ==============================  ==============================
Figure                                 Release 1.2 (dc167ab)           Release 1.3 (1c59579)
=====================================  ==============================  ==============================
mutants, meq_top, all / control        26 of 30 / 19 of 20             27 of 30 / 19 of 20
top survivors                          11, 13, 23, 24; 96              13, 23, 24; 96
mutants, meq_stream, all / control     28 of 30 / 17 of 20             28 of 30 / 18 of 20 (107 set
                                                                       aside)
partition survivors                    3, 28; 95, 107, 109             3, 28; 95, 109
line / branch coverage, meq_top        98.8% / 98.1%                   98.8% / 98.1%
line / branch coverage, meq_stream     100% / 99.2%                    100% / 99.2%
bench runs with lanes off nominal      none (offsets assigned after    all twelve but regs and ages,
rate                                   the clocks started)             which state 0 ppm
rate stretches judged                  none                            every stretch, worst 0.0077 ppm
one-word corrections placed and made   none                            416
bench time, twelve runs                12.4 s                          10.2 s (same script and
                                                                       machine)
workload figure, cycles per symbol     4.25                            4.25
power, all levels (tt, workload)       235.663 mW                      235.443 mW
power, meq_stream                      37.210 mW                       37.174 mW
hand-off comparison, 8 port groups     within 0.016 ns                 within 0.016 ns
resets in the comparison               4.5 ns allowance (+3.088 ns     not compared, reason printed
                                       ss, +1.142 ns ff)
hand-off SDC reference offset (ss)     not measured                    +0.103 / +0.114 ns from the flat
                                                                       reference, +0.014 ns from mean
elastic-buffer run on routed netlists  not run                         4 settings pass, FIFO_HIGH 1,
                                                                       no lock loss
=====================================  ==============================  ==============================

The power fell by 0.22 mW because the workload's lanes now run at their
offsets with corrections, which moves when the errors reach the update
units. It stays 8.6 mW under the specification's 244 mW. Timing, area, wire
and every layout figure are those of release run 1.2, since the layouts are
the same. With the new activity the top's edge-fed IR drop moved from
0.6137% to 0.6131% and the partition's stayed at 0.1034%.

Bench runs
----------

Offsets are in ppm against 1.7 times the bench's core_clk period, lanes 0,
1 and 2, with a mid-run change after the slash. The corrections are the
one-word moves that the peers made near each event (runs/bench-rates.rst
gives their cycles).

====================  ===========================  ===============  ===========
Run                   Offsets                      Worst deviation  Corrections
====================  ===========================  ===============  ===========
regs                  0, 0, 0                      0.0023           0
traffic, seed 1       +42, -55, -74                0.0030           6
traffic, seed 8       +71, +92, +13                0.0029           6
delays                -100, +100, -30              0.0014           36
workload              +40, -60, +100               0.0011           6
lanes                 +100/-100, -100, +100        0.0010           16
late                  +100, -100, 0                0.0019           8
fresh                 +100, -100, -50              0.0032           14
ages                  0, 0, 0                      0.0027           6
resets                +70/-40, -100/+100,          0.0077           36
                      +100/-100
sweep                 -100, +100, +59              0.0003           276
overlap               +50, +19, +33                0.0014           6
====================  ===========================  ===============  ===========

``make bench-bad`` fails an offset assigned without ``set_ppm`` on the rate
check, a stretch too short to judge, and a correction that is placed but not
made, beside its earlier cases (11 of 11).

Survivors
---------

The delays run's forwarding sweep catches mutant 11 of the top (the
forwarded entry's gate enable with its reset term stuck at 1), and the
overlap run's eight queued stream-0 errors catch mutant 30, which the
lanes' real rates had let survive. The waiting-burst load stuck at 0
(mutant 23) has no case: in every bench run and in 191 stress settings a
stream-0 burst ended before the next request, so no burst was ever queued
behind an active one, and the survivor is listed. The reasons of the others
(13, 24 and 96 at the top, 3, 28, 95 and 109 in the partition) are in
runs/mutant-cases.rst.

Own checks of the same build
----------------------------

::

  PASS clock-tree: skew/insertion (ns) at ss_100C_1v60: core_clk 0.509/3.702, rx_clk0 0.035/1.137,
       rx_clk1 0.035/1.175, rx_clk2 0.080/1.010, ctl/core -0.140
  PASS flat-timing: ss_100C_1v60 setup 0.371 (TNS 0.0), hold 0.378 (TNS 0.0); ff_n40C_1v95 setup
       3.418 (TNS 0.0), hold 0.113 (TNS 0.0) ns, against 0.0 ns
  PASS gray-bus: 12 of 12 pointer buses at 2 corners, launch to first stage at most 0.923 ns
  PASS hold-buffers: meq_stream 0.451%, meq_top 1.572% of standard-cell area, against 2.0%
  PASS ir-edge meq_stream: worst drop 0.1034% (VSS) within 1.5%
  PASS ir-edge meq_top: worst drop 0.6131% (VDD) within 1.5%
  PASS elastic
  PASS elastic-netlist
  PASS elastic-netlist-bad
  PASS handoff-check: 2 levels at 3 corners
  PASS handoff-compare: 8 groups at 2 corners within 0.05 ns, resets not compared
  PASS crossing-report: doc/crossing_report.rst from 12 pointer buses and 4 settings

The hand-off comparison's table is that of release run 1.2 for the eight
port groups, and its offset lines are in runs/handoff-views.rst. The views,
the integration notes and doc/crossing_report.rst were written again by this
run.

CI
--

The CI run (``.ci/run`` on a clean clone of 1c59579, empty HOME) ended with
"ci: all checks passed" after 42 minutes, beside the release run. It adds the
elastic-buffer run on the routed netlists and its bad inputs.

Findings of the release 1.2 review
----------------------------------

The functional SDC of the top still placed the scan ports on the south edge,
1.2 mm from the partitions. Since release 1.1 they sit on the west and east
edges in the middle band. Measured on the release-1.2 DEF, the furthest
chain input on a partition's north edge lies about 1.03 mm of Manhattan
distance from its pin (chains 3 to 5 into the second partition), and
``scan_en`` reaches the far partition over about 2.68 mm. The 1 ns budget
keeps its reason, and the comment and the interface notes now say where the
pins are. The worst hold on a scan input in the functional mode is 0.958 ns at
ss and 0.265 ns at ff in release run 1.2.

The top's grid script said that no strap is drawn over a partition and that
its supply pins are joined only where the core straps meet its edge. The
partition's own met5 straps are its supply pins, and its abstract leaves met5
open elsewhere. In the release-1.2 DEF the core's met5 straps stop short of
those pins and run over a partition only where its pins leave the track free
(15 such straps over the second partition and 29 over the fourth, in the rows
of their tap banks), and the post-grid hook continues each pin strap with a
met5 bridge to the core strap in line with it, to the neighbouring
partition's strap or to the core's west or east edge (1,280 bridges on the
top). The comment now says so. This comment is the one change of a layout
input after commit 1c59579. ``make final-all`` with it gave the same DEFs
byte for byte (603b72b4... and 66edf991...).

``make grt-judge`` ran its flat timing on parasitics estimated from the
placement and ignored the failure of all four of its timing checks. On the
release-1.2 layout the flat check failed on 153 drivers with loads and no
parasitics. All 153 are tie cells (89 at the top and 16 in each partition,
driving unused SRAM address and mask pins and antenna diodes): the placement
estimate leaves the nets of tie cells out, while the estimate from the global
routes covers them (0 loaded drivers without parasitics). The judge now runs
its flat timing on the global-route estimate and fails on any failing check.
The clock-tree and Gray-bus checks stay on the placement estimate, since the
global-route estimate put the core_clk skew at 0.707 ns and ctl/core at
0.302 ns against 0.509 and 0.140 ns routed, and the clock-tree check then
failed the released layout.

=============================  =========================  =========================
``make grt-judge``, release    before                     after
1.2 layout
=============================  =========================  =========================
flat timing, ss setup / hold   0.498 / 0.356 ns, FAIL     0.420 / 0.394 ns, PASS
                               (153 drivers without
                               parasitics), ignored
flat timing, ff setup / hold   3.318 / 0.117 ns, FAIL,    3.286 / 0.134 ns, PASS
                               ignored
clock trees, core_clk skew     0.377 ns, PASS             0.377 ns, PASS
Gray buses                     0.911 / 0.110 ns, PASS     0.911 / 0.110 ns, PASS
hold buffers                   0.451% / 1.576%, PASS      0.451% / 1.576%, PASS
judge's exit                   0 with failures ignored    0, every check counted
=============================  =========================  =========================

The skew record said that the tree builder ends each partition view's
longest clock path at the top's registers. The tree builder's documentation
says that it takes the sinks' insertion delays into its balance, but neither
it nor the tree builder's report, which gives the latency range, skew and
wire over all 3,188 core_clk sinks, says which of a view's two clock tree
paths it balances to. The record now says plainly that the cause is inferred
from the arrivals. The layout was not changed for it.

Not run and not covered
-----------------------

- The release run does not run latency, scan shift, equivalence of the routed
  netlists, the four-state runs, the unit benches or the TAPS runs. CI ran
  them at the same commit, and they passed there.
- The rate check confirms the stimulus, since the peers' clocks have no
  jitter or wander. A correction is reported by the peer that makes it, and
  no independent count of skip words at the pins confirms it.
- The delays sweep catches mutant 11 only while lane 1's read point lies in
  its delay range, and the overlap case shows a two-error pass only through
  the mutant copy, since its final taps are the same whichever errors pair.
- On the routed netlists the elastic-buffer run checks the bench's verdict and
  the lanes' status registers, not the occupancy, and runs without delays.
- The flat timing chooses its reference register before it reads the
  parasitics, so at ss its core_clk budgets count from a register 0.095 ns
  before the mean arrival. The hand-off comparison is not affected, since both
  sides use that register. It was left as it is, because a change would move
  every flat figure.
- Paths through an SRAM still rest on typical-only views with a 10% derate.
