Release run 1.0
===============

Release 1.0 is commit 565ca6f. The release run took a fresh clone of that
commit with an empty build folder and an empty HOME, as a new user would, and
ran ``make signoff SIGNOFF_ARGS=--record``. That target synthesized and laid
out both levels, ran the full sign-off of ``meq_stream`` and then
``meq_top``, each followed by its edge-fed IR-drop run, and then the own
checks: the layout checks, the Gray-bus check and its bad inputs, the
elastic-buffer occupancy run, the hand-off views with their check and their
comparison against the flat top, and the crossing report. It ended with exit 0
after 37.4 minutes, on 4 threads a run, while the CI run of the same commit
went on beside it. ``signoff run --release`` then ran at both levels on the
same build, each into a folder of its own.

The layouts are byte for byte those of sign-off run 10 (commit e9dcb57): the
routed DEF of both levels compares equal with a build of the integration
branch, and every sign-off figure equals run 10's. runs/signoff.csv, renewed
by ``--record``, did not change.

The own timing checks now run in the router's timer, and the elastic-buffer
run in the project's simulator (tools/README.rst). On the same layouts their
figures moved by at most 5 ps against run 10's, which the open timer made:

=========================================  ==============  ==============
Figure (ss unless named)                   Run 10          Release 1.0
=========================================  ==============  ==============
core_clk skew / insertion                  0.572 / 3.713   0.567 / 3.714
rx_clk1 skew / insertion                   0.073 / 1.321   0.072 / 1.322
ctl_clk against core_clk at the crossings  0.116           0.117
flat hold, ss / ff                         0.377 / 0.084   0.381 / 0.086
Gray-bus skew                              0.060           0.060
=========================================  ==============  ==============

The change of timer showed one fault of the project's own: the router's
timer words a parasitic name that the netlist lacks otherwise than the open
timer does, so the flat probe counted no such name and would have passed a
netlist without its antenna diodes. ``make flat-timing-bad`` caught it; both
probes now count either wording, and that target and a Gray-bus probe on the
flow's own netlist are in CI. The hand-off comparison stays in the open
timer, because in the router's timer the harness's port delays lost their
reference pin.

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

  OPEN  goals        3 of 4 items passed, 0 s
        fail die_area_um2: 5.2904e+06 (at most 4.15e+06) [open: die of 2,894.3 x 1,827.8 um
        (5,290,354 um2), 27.5% over 4,150,000; ...]

It stays in signoff/pending with its figure and reason (runs/floorplan-attempts.rst,
findings O1 and O4). ``--release`` admits no open item, so the top fails it on
that row alone, and ``meq_top`` is not signed off.

Figures
-------

=========================================  ===================  ===================
Figure                                     meq_stream           meq_top
=========================================  ===================  ===================
setup / hold slack, every mode and corner  0.486 / 0.135 ns     1.327 / 0.107 ns
standard-cell area                         234,571 um2          188,257 um2
logic cells                                19,199               10,300 (87,096 all
                                                                levels)
power (tt, workload)                       46.4 mW              276.3 mW all levels
die                                        547.4 x 1,142.4 um   2,894.3 x 1,827.8 um,
                                                                aspect 1.584
edge-fed IR drop (limit 1.5%)              0.1035% (VSS)        0.3511% (VDD)
mutants caught, all / control              96.7% / 85%          90% / 90%
line / branch coverage                     100% / 99.2%         98.5% / 97.9%
=========================================  ===================  ===================

Own checks of the same build:

::

  PASS clock-tree: skew/insertion (ns) at ss_100C_1v60: core_clk 0.567/3.714, rx_clk0 0.061/1.168,
       rx_clk1 0.072/1.322, rx_clk2 0.080/1.444, ctl/core -0.117
  PASS flat-timing: ss_100C_1v60 setup 0.347 (TNS 0.0), hold 0.381 (TNS 0.0); ff_n40C_1v95 setup
       3.540 (TNS 0.0), hold 0.086 (TNS 0.0) ns, against 0.0 ns
  PASS gray-bus: 12 of 12 pointer buses at 2 corners, launch to first stage at most 0.942 ns
       (limit 5.0), bit-to-bit skew at most 0.060 ns (limit 1.0)
  PASS hold-buffers: meq_stream 0.285%, meq_top 1.476% of standard-cell area, against 2.0%
  PASS utilization: meq_stream 61.4%, meq_top 16.1%, all levels starting 34.4%, placed 37.7% of
       the core less SRAMs (rule 55%)
  PASS gray-bus-bad: all 10 bad inputs failed
  PASS elastic
  PASS handoff-check: 2 levels at 3 corners
  PASS handoff-compare: 9 groups at 2 corners within 0.05 ns (resets within 4.5 ns)
  PASS crossing-report: doc/crossing_report.rst from 12 pointer buses and 4 settings

The Gray-bus and elastic-buffer results are tabled in doc/crossing_report.rst,
which this run wrote. The abstract's comparison with the flat top is in the
record of the hand-off views; outside the resets its largest difference is
-0.018 ns (setup of ``soft_q[6]`` at ss).

CI
--

The CI run (``.ci/run`` on a clean clone of 565ca6f, empty HOME) ended with
"ci: all checks passed" after 28.0 minutes, while the release run went on beside
it.

Not run and not covered
-----------------------

- The release run does not run latency, scan shift, equivalence of the
  routed netlists, the four-state runs or the TAPS runs. CI ran them at the
  same commit, and they passed there.
- The Gray-bus check times the top with the partition as its timing view.
  Every pointer and synchronizer lies in the top. The former form of the
  check, on the full flat design in the open timer, read 0.942 / 0.060 ns on
  the same layout (run 10), as here.
- The elastic-buffer run is an RTL simulation, without clock jitter, wander
  or metastable settling.
- The weaknesses of the outline closure stay as listed there: the core_clk
  skew of 0.567 ns against 0.6 ns, SRAM timing on typical-only views with a
  10% derate, one antenna net over the router's own ratio that the sign-off
  check passes.
