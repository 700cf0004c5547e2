Release run 1.2
===============

Release 1.2 is commit dc167ab: the clock gates of runs/power-recovery.rst on
the outline, arrangement and pins of release 1.1, with the scan stitching that
ends no clock domain's run on a synchronizer's first stage and the clock
buffers before the partitions' clock pins. The release run took a fresh clone
of that commit with an empty build folder and an empty HOME and ran ``make
signoff SIGNOFF_ARGS=--record``: both levels synthesized and laid out, the
full sign-off of ``meq_stream`` and then ``meq_top``, each followed by its
edge-fed IR-drop run, and then the own checks (layout checks with the gating
checks and the clock spacing rule, the Gray-bus check and its bad inputs, the
elastic-buffer run, the hand-off views with their check and their comparison
against the flat top, and the crossing report). It ended with exit 0 after 41
minutes, on 4 threads a run, while the CI run of the same commit went on
beside it. ``signoff run --release`` then ran at both levels on the same
build, each into a folder of its own.

The routed DEFs of both levels equal byte for byte those of the build in
which the layout was developed, so the figures of runs/power-recovery.rst
hold for the release. ``--record`` renewed runs/signoff.csv, and
doc/crossing_report.rst was written again from this run. A release run of the
earlier commit 2f980ba had failed the top's crossing check on the scan chain
that ended an rx_clk2 run on a synchronizer's first stage (runs/power-recovery.rst).

Verdicts
--------

=============  =========================================  =========================================
Level          ``make signoff`` (full sign-off)           ``signoff run --release``
=============  =========================================  =========================================
meq_stream     SIGNOFF PASS, 28 checks passed             SIGNOFF PASS, 29 checks passed
meq_top        SIGNOFF OPEN, 29 passed, open: goals       SIGNOFF FAIL, 30 passed, failed: goals
=============  =========================================  =========================================

The full runs count one check fewer, since with ``--record`` the record check
writes runs/signoff.csv instead of comparing with it. The one item that is
not closed is the top's die-area goal, unchanged from release 1.1:

::

  OPEN  goals        3 of 4 items passed
        fail die_area_um2: 4.8779e+06 (at most 4.15e+06)
        pass die_aspect/min: 1.6147 (at least 1.58)
        pass die_aspect/max: 1.6147 (at most 1.62)

It stays in signoff/pending, and ``meq_top`` is not signed off.

Figures
-------

=========================================  ===================  ===================
Figure                                     meq_stream           meq_top
=========================================  ===================  ===================
setup / hold slack, every mode and corner  0.499 / 0.146 ns     1.498 / 0.110 ns
                                           (0.404 / 0.137 in    (1.123 / 0.130 in
                                           1.1)                 1.1)
standard-cell area                         219,653 um2          179,368 um2
logic cells                                16,868 (19,199 in    9,977 (77,449 all
                                           1.1)                 levels; 87,096 in
                                                                1.1)
power (tt, workload)                       37.2 mW (45.7 in     235.7 mW all levels
                                           1.1)                 (271.6 in 1.1)
die                                        547.4 x 1,006.4 um   2,806.5 x 1,738.1 um,
                                                                aspect 1.615
signal wire                                813,766 um           1,820,994 um
edge-fed IR drop (limit 1.5%)              0.1034% (VSS)        0.6137% (VDD)
mutants caught, all / control              93.3% / 85%          86.7% / 95%
line / branch coverage                     100% / 99.2%         98.8% / 98.1%
global-route overflow, adjusted tracks     461                  2,139
=========================================  ===================  ===================

The top's edge-fed drop fell from 0.731% with the lower current of the gated
partitions.

Own checks of the same build:

::

  PASS clock-tree: skew/insertion (ns) at ss_100C_1v60: core_clk 0.509/3.702, rx_clk0 0.035/1.137,
       rx_clk1 0.035/1.175, rx_clk2 0.080/1.010, ctl/core -0.140
  PASS flat-timing: ss_100C_1v60 setup 0.371 (TNS 0.0), hold 0.378 (TNS 0.0); ff_n40C_1v95 setup
       3.418 (TNS 0.0), hold 0.113 (TNS 0.0) ns, against 0.0 ns
  PASS gray-bus: 12 of 12 pointer buses at 2 corners, launch to first stage at most 0.923 ns
       (limit 5.0), bit-to-bit skew at most 0.103 ns (limit 1.0)
  PASS hold-buffers: meq_stream 0.451%, meq_top 1.572% of standard-cell area, against 2.0%
  PASS utilization: meq_stream 70.5%, meq_top 16.7%, all levels starting 37.4%, placed 40.9% of
       the core less SRAMs (rule 55%)
  PASS clock-rules: meq_stream 18 rule nets, 0 dropped in global routing, 0 nets lost in detailed
       routing; meq_top 252 rule nets, 0 dropped in global routing, 0 nets lost in detailed routing
  PASS gray-bus-bad: all 10 bad inputs failed
  PASS elastic
  PASS handoff-check: 2 levels at 3 corners
  PASS handoff-compare: 9 groups at 2 corners within 0.05 ns (resets within 4.5 ns)
  PASS crossing-report: doc/crossing_report.rst from 12 pointer buses and 4 settings

The flat-timing check read the gating checks of all 251 clock gates: worst
setup 1.338 ns at ss (``g_stream[3]``'s ``g_tap[17]`` gate) and worst hold
0.462 ns at ff (``u_regressor/g_waiting[1]``). The release run made the
flat-timing check at commit dc167ab, which already reports them.

The hand-off comparison of the top's timing view with the flat layout, in ns
(setup and hold slack of each port group's worst path):

======  =======  ==========  ==========  ======  =========  =========  ======
Corner  Group    Setup flat  Setup view  Diff    Hold flat  Hold view  Diff
======  =======  ==========  ==========  ======  =========  =========  ======
slow    rx0      7.175       7.175       +0.001  1.636      1.642      +0.006
slow    rx1      7.869       7.871       +0.002  1.493      1.489      -0.004
slow    rx2      7.521       7.523       +0.002  1.795      1.794      -0.000
slow    tx       2.559       2.551       -0.007  1.101      1.102      +0.001
slow    samples  3.341       3.325       -0.016  0.511      0.510      -0.002
slow    soft     2.241       2.237       -0.004  1.473      1.476      +0.003
slow    axi      6.008       6.005       -0.003  0.591      0.590      -0.001
slow    resets   1.521       4.609       +3.088  none       none       --
slow    test     2.224       2.219       -0.006  0.814      0.807      -0.007
fast    rx0      8.040       8.041       +0.001  1.792      1.794      +0.002
fast    rx1      8.248       8.248       +0.000  1.726      1.726      -0.001
fast    rx2      8.147       8.147       +0.000  1.841      1.841      +0.000
fast    tx       4.008       4.007       -0.000  0.302      0.303      +0.001
fast    samples  4.545       4.546       +0.001  0.138      0.139      +0.001
fast    soft     3.740       3.738       -0.002  0.417      0.418      +0.001
fast    axi      8.548       8.547       -0.001  0.120      0.119      -0.000
fast    resets   3.762       4.904       +1.142  none       none       --
fast    test     6.315       6.314       -0.001  0.229      0.234      +0.004
======  =======  ==========  ==========  ======  =========  =========  ======

CI
--

The CI run (``.ci/run`` on a clean clone of dc167ab, empty HOME) ended with
"ci: all checks passed" after 34 minutes, while the release run went on
beside it. It ran the unit benches with their gate mutants, the four-state
run with the check of every gate's enable, and the routed netlists'
equivalence.

Not run and not covered
-----------------------

- The release run does not run latency, scan shift, equivalence of the
  routed netlists, the four-state runs, the unit benches or the TAPS runs.
  CI ran them at the same commit, and they passed there.
- The elastic-buffer run is an RTL simulation, without clock jitter, wander
  or metastable settling.
- The difference between the top's hand-off SDC reference register and the
  flat reference (about 0.25 ns in release 1.0) was not measured again.
- Paths through an SRAM still rest on typical-only views with a 10% derate.
- The gating figures come from the flow's own flat timing on extracted
  parasitics. The sign-off's slack check times the same gating checks among
  all its paths but reports no figure for them alone.
