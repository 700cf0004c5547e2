Release run 1.6
===============

Release 1.6 is commit fa8d152. It mends three faults of the top's RTL and
one of the constraints, each at its cause, and builds and signs off the
layout once for all of them:

- a lane that locked late for its first reads stayed out of the sum until the
  next superframe's read of symbol 0 (``meq_align``);
- the old timing's read in cycle s+2 of a resynchronization was not summed
  (``meq_align``), and the error of such a read lost its tag to the new
  timing's first read (``meq_combiner``);
- an error whose history a resynchronization overwrote was applied with the
  new timing's samples (``meq_regressor``);
- ``scan_en`` was timed in no mode (both levels' constraints).

The partition's RTL and routed layout (DEF 9e5243b3..., release 1.4's), the
pins, the outline and the arrangement are unchanged, and so are the limits.
The faults, their tests and the mends are recorded in
runs/resync-mends.rst, and the shift-mode timing of ``scan_en`` in
runs/scan-en-shift.rst.

The commits came in this order: ``scan_en`` in the shift mode (372b535); the
alignment mend (6dcf180); the documents' corrections of the control reset's
first access, lock-loss counting, strobes, access ordering, READ_DELAY's
frame, samples after reset, FIFO_HIGH and tap accesses in reset (2b25825);
the combiner's error tag (3d48227); the regressor's history slots (b4db673)
with the interface's slot naming (ff358fe); the lane's framing, the corrected
alignment relation and the LMS loop delay in the specification (3aa5bba);
the testbench cases (304433b, d13dc9c, 6293ef4); the clock buffer at the
core_clk port (513a790); the ``scan_en`` paths report (fa8d152).

The release run took a fresh clone of fa8d152 with an empty build folder and
an empty HOME and ran ``make signoff SIGNOFF_ARGS=--record "CROSSING_RUN=release
run 1.6"``: both levels synthesized and laid out, the full sign-off of
``meq_stream`` and then ``meq_top``, each with its edge-fed IR-drop run, and
the own checks (layout checks, the Gray-bus check and its bad inputs, the
elastic-buffer run on the RTL and on the routed netlists with its bad inputs,
the hand-off views with their check, comparison and checksums, the crossing
report, the SRAM derates and paths, the latency points, the second build of
the top and the pictures). It started at 16:24 and ended with exit 0 at
17:19, on 4 threads a run, while the CI run of the same commit, in a clone
of its own with an empty HOME, went on beside it and passed in 66 minutes.
``signoff run --release`` then ran at both levels on the same build.

The routed DEFs of the release build are those of the CI build of the same
commit and of the development build, byte for byte; the partition's is
release 1.4's and 1.5's::

  9e5243b32c9095d6...  build/meq_stream/results/sky130hd/meq_stream/base/6_final.def
  6af1867bfdc8a5ef...  build/meq_top/results/sky130hd/meq_top/base/6_final.def
  f9ec1241dcac42f7...  build/second/meq_top/results/sky130hd/meq_top/base/6_final.def

The 24 hand-off views of the release and CI builds have the same SHA-256
(runs/handoff-views.sha256).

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

Release 1.5 figures from release run 1.5 (commit c84c8be), release 1.6 from
release run 1.6 (commit fa8d152); ss unless named.

==========================================  ====================  ====================
Figure                                      release 1.5           release 1.6
==========================================  ====================  ====================
meq_top cells after synthesis               9,529                 9,795
meq_top setup / hold slack (sign-off)       +0.750 / +0.102 ns    +1.539 / +0.123 ns
meq_stream setup / hold slack (sign-off)    +0.343 / +0.138 ns    +0.343 / +0.138 ns
meq_stream timed endpoints / exceptions     16,541 / 7            20,224 / 6
meq_top timed endpoints / exceptions        18,210 / 19           22,174 / 16
core_clk insertion / skew, first build      3.661 / 0.284 ns      3.744 / 0.334 ns
core_clk insertion / skew, second build     3.721 / 0.313 ns      3.779 / 0.365 ns
top's own register spread, both builds      0.260 / 0.313 ns      0.311 / 0.365 ns
ctl_clk against core_clk, ss / ff           0.140 / 0.086 ns      0.146 / 0.139 ns
flat setup / hold, ss                       0.264 / 0.438 ns      0.264 / 0.487 ns
flat setup / hold, ff                       3.059 / 0.112 ns      3.157 / 0.106 ns
clock gates, worst gating setup (ss)        251, 2.066 ns         252, 2.066 ns
worst gating hold (ff), both builds         0.561 / 0.490 ns      0.516 / 0.488 ns
hold buffers, top, both builds              1.704 / 1.401%        1.380 / 1.587%
Gray buses, launch / skew (ss)              0.981 / 0.091 ns      0.932 / 0.071 ns
power (tt, workload)                        235.3 mW              235.1 mW
IR drop fed at the edges                    0.104 / 0.611%        0.104 / 0.611%
hand-off view against flat, worst           0.034 ns              0.017 ns
==========================================  ====================  ====================

The top's worst sign-off setup path at ss is now g_framer[2]'s
``expect_slot[0]`` into the lockup latch ``scan_lockup_12_0`` (1.539 ns), and
the recovery check at the end of the core reset's chain, the worst path of
release 1.5 (0.750 ns), has 2.699 ns. The worst hold is ``s_axi_wdata[28]``
into ``u_regs/w_data[28]`` at ff (0.123 ns).

Second build
------------

A development build of the mended RTL (the tree of commit 1ad2ac7, before
513a790) met the aims on its first build (3.697 / 0.310 ns) but missed the
release aim of 4.0 ns on the second build with placement seed 7: core_clk
insertion 4.050 ns, skew 0.322 ns. The latency parts showed the copies late
by the trunk itself: the trunk's first cell had 1.59 ns at its input where
the first build had 1.25 ns, and the builder's balance read the copies'
middle at 3.634 ns against 3.374 ns. The tree builder had put its root for
the top's registers 600 um from the core_clk port (1433, 1107 um against the
port's 1452, 1708 um), and that wire hung on the port's net beside the
trunk's first cell. A clock buffer beside the port now drives the builder's
root (513a790), so the port's net stays short whatever the placement. With
it the two builds gave 3.744 / 0.334 ns and 3.779 / 0.365 ns, the builder
reading the copies' middle at 3.354 ns on both. The skew of the second build
is now set by the top's own registers (0.365 ns of the 0.40 ns aim).

Hand-off comparison
-------------------

``make handoff-compare`` in the release run (slack in ns, flat and on the
timing view)::

  corner  group    setup flat  setup view    diff  hold flat  hold view    diff
  slow    rx0           7.055       7.054  -0.001      1.156      1.155  -0.001
  slow    rx1           8.186       8.184  -0.003      1.205      1.207  +0.002
  slow    rx2           7.259       7.258  -0.000      1.599      1.606  +0.008
  slow    tx            2.421       2.419  -0.002      1.111      1.113  +0.002
  slow    samples       3.351       3.353  +0.002      0.483      0.497  +0.014
  slow    soft          2.294       2.291  -0.004      1.505      1.504  -0.001
  slow    axi           5.895       5.894  -0.002      0.615      0.614  -0.001
  slow    test          3.715       3.704  -0.011      1.023      1.016  -0.007
  fast    rx0           7.990       7.990  +0.000      1.615      1.614  -0.001
  fast    rx1           8.347       8.347  -0.000      1.650      1.650  +0.000
  fast    rx2           8.077       8.077  -0.000      1.780      1.783  +0.003
  fast    tx            3.880       3.880  -0.001      0.353      0.353  +0.001
  fast    samples       4.535       4.536  +0.001      0.103      0.109  +0.005
  fast    soft          3.717       3.715  -0.002      0.449      0.449  +0.000
  fast    axi           8.500       8.499  -0.001      0.126      0.126  +0.000
  fast    test          6.747       6.730  -0.017      0.302      0.299  -0.003
  largest difference: -0.017 ns, setup of test pins at fast

The resets are not compared (flat 2.097 ns, view 5.741 ns of setup slack at
ss; 3.948 and 5.331 ns at ff). The hand-off SDC's core_clk reference register
(``u_regressor/data_owner[1]``) arrives 0.103 ns after the flat mean at ss and
0.057 ns at ff.

Own checks
----------

Every own check of ``make signoff`` passed: clock trees (first build
0.334 / 3.744 ns, second 0.365 / 3.779 ns against 0.40 / 4.0), flat timing,
the Gray buses (6 pointer buses at 2 corners) and their 10 bad inputs, hold
buffers, utilization (37.4% from the scan netlists, 41.1% placed, against
55%), the clock-tree rule on every clock net above the registers, the
elastic-buffer runs on the RTL and the routed netlists with their bad
inputs, the hand-off views, their check at 3 corners, comparison and
checksums, the SRAM derates and the 48 SRAM path groups with their bad
inputs, the latency points of both builds (runs/latency/release-1.6-first.txt
and release-1.6-second.txt), the edge-fed IR drop (0.1035% and 0.6108%) and
its bad inputs, and the pictures (doc/layout.png and doc/clock_tree.png,
drawn from the release layout, naming fa8d152 with the crossing report and
runs/signoff.csv changed).

Mutants: meq_top 90% and 95% (control), with the survivors of release 1.5
(13, 23, 24 and 96); meq_stream 93.3% and 90%, with survivors 3, 28, 95 and
109 of release 1.5, while its control mutant 107 of release 1.5 (the reset
stuck inactive in a context-history gate's enable) was set aside by the
sign-off's own rule, without proof, and redrawn, so 18 of 20 control mutants
are caught where 17 were. Coverage:
meq_stream 100% of lines and 99.19% of branches, meq_top 98.8% and 98.15%.
