Release run 1.4
===============

Release 1.4 is commit b93a47c. It times the SRAMs at the slow and fast corners
by the kit's standard cells' own clock-to-output ratios, rebuilds both levels
on those constraints, and then balances core_clk at its cause: the SRAM clock
pins leave the tree builder's macro tree, every partition copy meets the
top's registers, and every clock net above the registers carries the tree's
rule. The RTL, the testbench, the outline, the pins and the arrangement are
those of release 1.3. The records are runs/sram-derates.rst (the derates
and the rebuild), runs/clock-balance.rst (the attempts at the skew),
runs/flat-reference.rst (the flat reference after the parasitics),
runs/clock-rule-all.rst (the check on every clock net) and
runs/handoff-checksums.rst (the views' checksums).

The commits came in this order: the derates (f7458f8, d45cf14), a build of
both levels on them with the clock flow of release 1.3, read for its SRAM
paths and clock figures, then the clock work (a2a97b1 to b93a47c). The
release run took a fresh clone of b93a47c with an empty build folder and an
empty HOME and ran ``make signoff SIGNOFF_ARGS=--record "CROSSING_RUN=release
run 1.4"``: both levels synthesized and laid out, the full sign-off of
``meq_stream`` and then ``meq_top``, each with its edge-fed IR-drop run, and
the own checks (layout checks, the Gray-bus check and its bad inputs, the
elastic-buffer run on the RTL and on the routed netlists with its bad
inputs, the hand-off views with their check, comparison and checksums, the
crossing report, the SRAM derates and the SRAM paths with their bad inputs).
It started at 18:58 and ended with exit 0 at 19:50, on 4 threads a run,
while the CI run of the same commit went on beside it. ``signoff run
--release`` then ran at both levels on the same build. A first release run
at 4ac0e41 stopped in the partition's sign-off, whose netlist reader could
not hold an SRAM clock copy and its net under one name; b93a47c names them
apart and gives the same layouts.

The routed DEFs of the release build are those of the development build of
the same commit, byte for byte::

  9e5243b32c9095d6...  build/meq_stream/results/sky130hd/meq_stream/base/6_final.def
  ad446b40ac89da11...  build/meq_top/results/sky130hd/meq_top/base/6_final.def

Verdicts
--------

=============  =====================================  =========================================
Level          Full sign-off (``--record``)           ``--release``
=============  =====================================  =========================================
meq_stream     SIGNOFF PASS (28 passed)               SIGNOFF PASS (29 passed)
meq_top        SIGNOFF OPEN, 29 passed, open: goals   SIGNOFF FAIL on goals alone (30 passed)
=============  =====================================  =========================================

The die-area goal is the only open item, listed in signoff/pending as in
every release. Excerpts of both reports are in runs/signoff/, and
runs/signoff.csv holds the recorded figures.

Before and after
----------------

Release 1.3 figures are from release run 1.3 at 1c59579, release 1.4 figures
from this run at b93a47c.

=================================  ===========================  ===========================
Figure                             Release 1.3                  Release 1.4
=================================  ===========================  ===========================
SRAM derates, late / early         1.10 / 0.90 on delays        2.29 / 0.58 on delays, 2.29
                                                                on setup, hold +0.024 ns
SRAM clock pulse width at the      0.8955 ns (view)             2.051 ns
tap bank
cells after synthesis              4 x 16,868 + 9,977           4 x 16,895 + 9,529
sign-off slack, meq_stream         +0.499 / +0.146 ns           +0.343 / +0.138 ns
sign-off slack, meq_top            +1.498 / +0.110 ns           +0.732 / +0.115 ns
flat timing, ss setup / hold       0.371 / 0.378 ns             0.264 / 0.441 ns
flat timing, ff setup / hold       3.418 / 0.113 ns             3.048 / 0.122 ns
gating checks, 251 gates           setup 1.338 ns (ss), hold    setup 0.671 ns (ss), hold
                                   0.462 ns (ff)                0.567 ns (ff)
core_clk skew / insertion at ss    0.509 / 3.702 ns             0.345 / 4.434 ns
earliest core_clk sink             u_align2 SRAM clk0,          g_stream[0] u_filter
                                   3.194 ns                     window[95], 4.090 ns
latest core_clk sink               g_stream[2] tap bank clk1,   g_stream[1] tap bank clk0,
                                   3.702 ns                     4.434 ns
copies against the top's mean      -0.086 to +0.033 ns          -0.054 to +0.032 ns
ctl/core at the crossings          0.140 ns (ss), 0.097 (ff)    0.125 ns (ss), 0.058 (ff)
rx_clk skew, worst at ss           0.080 ns                     0.071 ns
clock nets without the rule        96 above the registers       0
                                   (partition)
hold buffers, partition / top      0.451% / 1.572%              0.390% / 1.620%
Gray buses, ss launch / skew       0.923 / 0.103 ns             0.983 / 0.105 ns
Gray buses, ff launch / skew       0.296 / 0.038 ns             0.322 / 0.041 ns
power at tt, all levels            235.4 mW                     236.2 mW
edge-fed IR drop, partition / top  0.103% / 0.613%              0.104% / 0.613%
die                                4,877,852 um2                4,877,852 um2
routing, DRC, LVS, antennas        clean                        clean
hand-off comparison, worst         0.016 ns                     0.041 ns (rx_skip1 setup,
                                                                slow)
mutants caught, top / partition    27 of 30 / 28 of 30          27 of 30 / 28 of 30
=================================  ===========================  ===========================

The worst SRAM paths (release 1.3 before the slash, release 1.4 after it, in
ns, by ``make sram-paths`` on each run's sign-off parasitics):

=============================  =================  =================  ===============  =================
Level, mode, corner            Setup into         Setup out of       Hold into        Hold out of
=============================  =================  =================  ===============  =================
meq_stream func ss_100C_1v60   +0.716 / +1.085    +2.604 / +2.289    +0.945 / +1.282  +5.459 / +4.771
meq_stream func tt_025C_1v80   +4.935 / +4.994    +3.331 / +2.899    +0.489 / +0.607  +5.220 / +4.801
meq_stream func ff_n40C_1v95   +6.572 / +6.573    +3.575 / +3.145    +0.288 / +0.370  +5.133 / +4.828
meq_stream shift ss_100C_1v60  +30.387 / +30.756  +16.981 / +16.666  +0.945 / +1.282  +20.753 / +20.065
meq_stream shift tt_025C_1v80  +34.606 / +34.665  +17.708 / +17.276  +0.489 / +0.607  +20.514 / +20.095
meq_stream shift ff_n40C_1v95  +36.243 / +36.244  +17.952 / +17.522  +0.288 / +0.370  +20.427 / +20.122
meq_top func ss_100C_1v60      +4.203 / +2.929    +1.948 / +2.126    +0.633 / +0.606  +4.795 / +4.533
meq_top func tt_025C_1v80      +6.521 / +5.764    +2.977 / +2.792    +0.329 / +0.288  +4.821 / +4.679
meq_top func ff_n40C_1v95      +7.463 / +6.922    +3.368 / +3.031    +0.208 / +0.169  +4.876 / +4.745
meq_top shift ss_100C_1v60     +33.874 / +32.600  +16.325 / +16.503  +0.633 / +0.606  +20.089 / +19.827
meq_top shift tt_025C_1v80     +36.192 / +35.435  +17.354 / +17.169  +0.329 / +0.288  +20.115 / +19.973
meq_top shift ff_n40C_1v95     +37.134 / +36.593  +17.745 / +17.408  +0.208 / +0.169  +20.170 / +20.039
=============================  =================  =================  ===============  =================

Every SRAM path meets at every corner in both modes. The tap bank's
half-cycle read into the update unit ("out of" at the partition) is 2.289 ns
at ss, 2.899 ns at tt and 3.145 ns at ff, and the hold into the SRAMs at ff,
with the added 0.024 ns, is 0.370 ns at the partition and 0.169 ns at the
top.

Hand-off views
--------------

``make handoff`` in the release run wrote the 24 views and their SHA-256 list,
which the integration notes give as a table (``make handoff-sums-table``) and
runs/handoff-views.sha256 keeps. The CI run of b93a47c, which routed both
levels from the RTL in a clone of its own, and the development build of the
same commit each wrote a list of their own, and ``make handoff-sums-compare``
found all 24 views the same in both::

  candidate .../ci14/moundridge/build/handoff/views.sha256: the build in build/, source b93a47c with no changes
  PASS handoff-sums: all 24 views the same

The lists differ only in their comment lines, which name the run and the
files that differed from the commit. The comparison of the timing views with
the flat top held every port group to 0.05 ns, the largest difference being
-0.041 ns in the setup of lane 1's receive inputs at ss (0.016 ns at release
1.3).

Not run and not covered
-----------------------

- The release run does not run latency, scan shift, equivalence of the
  routed netlists, the four-state runs, the unit benches or the TAPS runs. CI
  ran them at the same commit.
- The SRAM figures are estimates on derated typical views, with the slew at
  the SRAM pins beyond the views' tables.
- The core_clk insertion at ss is 0.066 ns under its limit, and the top's own
  register spread varies from build to build (runs/clock-balance.rst).
- Mutant 23 of the top (the waiting-burst load stuck at 0) can act: a search
  on the RTL reaches a burst queued behind an active one at TAPS 18 on the
  top, and on the regressor alone at TAPS 17 to 20 (runs/mutant-cases.rst,
  Queued history burst). The locked bench has no case for it, and at TAPS 8
  to 14 the question is open. The search (``make burst-queue``) is not part
  of CI or of ``make signoff``, since its run on the top takes 13 minutes.
