Release run 1.1
===============

Release 1.1 is commit 83dc54b, the smaller outline of runs/area-recovery.rst
on the RTL and testbench of release 1.0. The release run took a fresh clone
of that commit with an empty build folder and an empty HOME and ran ``make
signoff SIGNOFF_ARGS=--record``: both levels synthesized and laid out, the
full sign-off of ``meq_stream`` and then ``meq_top``, each followed by its
edge-fed IR-drop run, and then the own checks (layout checks with the clock
spacing rule, the Gray-bus check and its bad inputs, the elastic-buffer run,
the hand-off views with their check and their comparison against the flat
top, and the crossing report). It ended with exit 0 after 41.1 minutes, on 4
threads a run, while the CI run of the same commit went on beside it.
``signoff run --release`` then ran at both levels on the same build, each
into a folder of its own.

The routed DEFs of both levels equal byte for byte those of the build in
which the layout was developed, so the figures of runs/area-recovery.rst
hold for the release. ``--record`` renewed runs/signoff.csv with the new die,
core, wire length and slack figures, and doc/crossing_report.rst was
written again from this run.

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
not closed is the top's die-area goal:

::

  OPEN  goals        3 of 4 items passed
        fail die_area_um2: 4.8779e+06 (at most 4.15e+06)
        pass die_aspect/min: 1.6147 (at least 1.58)
        pass die_aspect/max: 1.6147 (at most 1.62)

It stays in signoff/pending with the new figure and what limits it: the
south band's width (four partitions of 547.4 um, the stack and its two
35.9 um gaps, 2,762.8 um of core against the rule's 2,519 um) and then the
aspect limit, which sets the height (findings O1, O4 and A1). ``--release``
admits no open item, so the top fails it on that row alone, and ``meq_top``
is not signed off.

Figures
-------

=========================================  ===================  ===================
Figure                                     meq_stream           meq_top
=========================================  ===================  ===================
setup / hold slack, every mode and corner  0.404 / 0.137 ns     1.123 / 0.130 ns
standard-cell area                         234,795 um2          184,015 um2
logic cells                                19,199               10,300 (87,096 all
                                                                levels)
power (tt, workload)                       45.7 mW              271.6 mW all levels
die                                        547.4 x 1,006.4 um   2,806.5 x 1,738.1 um,
                                                                aspect 1.615
die area                                   550,903 um2          4,877,852 um2
                                           (625,350 in 1.0)     (5,290,354 in 1.0)
signal wire                                872,632 um           1,836,521 um
edge-fed IR drop (limit 1.5%)              0.1036% (VSS)        0.7314% (VDD)
mutants caught, all / control              96.7% / 85%         90% / 90%
line / branch coverage                     100% / 99.2%         98.5% / 97.9%
=========================================  ===================  ===================

The top's edge-fed drop doubled from 0.351%: the partitions of each pair now
stand 9.2 um apart with their straps joined directly, so the inner partitions
draw their current through the outer ones and through the straps in the gaps
beside the stack. It stays under half of the level's 1.5% share.

Own checks of the same build:

::

  PASS clock-tree: skew/insertion (ns) at ss_100C_1v60: core_clk 0.285/3.480, rx_clk0 0.082/1.250,
       rx_clk1 0.035/1.183, rx_clk2 0.058/1.021, ctl/core 0.105
  PASS flat-timing: ss_100C_1v60 setup 0.224 (TNS 0.0), hold 0.437 (TNS 0.0); ff_n40C_1v95 setup
       3.369 (TNS 0.0), hold 0.134 (TNS 0.0) ns, against 0.0 ns
  PASS gray-bus: 12 of 12 pointer buses at 2 corners, launch to first stage at most 0.958 ns
       (limit 5.0), bit-to-bit skew at most 0.072 ns (limit 1.0)
  PASS hold-buffers: meq_stream 0.376%, meq_top 1.053% of standard-cell area, against 2.0%
  PASS utilization: meq_stream 75.4%, meq_top 17.1%, all levels starting 39.8%, placed 43.4% of
       the core less SRAMs (rule 55%)
  PASS clock-rules: meq_stream 19 rule nets, 0 dropped in global routing, 0 nets lost in detailed
       routing; meq_top 142 rule nets, 0 dropped in global routing, 0 nets lost in detailed routing
  PASS gray-bus-bad: all 10 bad inputs failed
  PASS elastic
  PASS handoff-check: 2 levels at 3 corners
  PASS handoff-compare: 9 groups at 2 corners within 0.05 ns (resets within 4.5 ns)
  PASS crossing-report: doc/crossing_report.rst from 12 pointer buses and 4 settings

The hand-off comparison of the top's timing view with the flat layout, in ns
(setup and hold slack of each port group's worst path):

======  =======  ==========  ==========  ======  =========  =========  ======
Corner  Group    Setup flat  Setup view  Diff    Hold flat  Hold view  Diff
======  =======  ==========  ==========  ======  =========  =========  ======
slow    rx0      7.410       7.408       -0.002  1.611      1.628      +0.018
slow    rx1      8.095       8.089       -0.006  1.453      1.460      +0.007
slow    rx2      7.340       7.320       -0.020  1.702      1.701      -0.001
slow    tx       2.605       2.596       -0.009  1.076      1.075      -0.001
slow    samples  2.956       2.954       -0.002  0.654      0.650      -0.004
slow    soft     2.460       2.450       -0.010  1.433      1.432      -0.001
slow    axi      6.144       6.142       -0.002  0.592      0.590      -0.002
slow    resets   1.145       4.196       +3.051  none       none       --
slow    test     3.698       3.711       +0.013  0.839      0.822      -0.016
fast    rx0      8.127       8.127       -0.000  1.791      1.791      -0.000
fast    rx1      8.358       8.357       -0.002  1.691      1.693      +0.002
fast    rx2      8.070       8.065       -0.005  1.844      1.844      -0.000
fast    tx       3.963       3.961       -0.001  0.321      0.321      -0.001
fast    samples  4.454       4.455       +0.000  0.153      0.158      +0.005
fast    soft     3.821       3.819       -0.001  0.416      0.416      -0.000
fast    axi      8.549       8.549       -0.001  0.118      0.118      -0.000
fast    resets   3.609       4.755       +1.146  none       none       --
fast    test     6.790       6.780       -0.010  0.222      0.225      +0.003
======  =======  ==========  ==========  ======  =========  =========  ======

The test group's paths now start at the west and east pins; they keep
3.7 ns of setup slack at ss.

CI
--

The CI run (``.ci/run`` on a clean clone of 83dc54b, empty HOME) ended with
"ci: all checks passed" after 32.4 minutes, while the release run went on
beside it. A CI run of an earlier commit of this work, 6d00504, had failed at
``pin-order-bad``: its case of an edge that the floorplan does not place
moved the test group off the south edge, which no longer held it, so the
damaged copy equalled the good one and passed. That case now moves the east
scan group to the south edge.

Not run and not covered
-----------------------

- The release run does not run latency, scan shift, equivalence of the
  routed netlists, the four-state runs or the TAPS runs. CI ran them at the
  same commit, and they passed there.
- The elastic-buffer run is an RTL simulation, without clock jitter, wander
  or metastable settling; the RTL is that of release 1.0, so its figures are
  unchanged.
- The difference between the top's hand-off SDC reference register and the
  flat reference (about 0.25 ns in release 1.0) was not measured again.
- Paths through an SRAM still rest on typical-only views with a 10% derate.
