Release run 1.7
===============

Release 1.7 is commit 6db1765. It gives the SRAM clock pins a setup
uncertainty beside their hold uncertainty and keeps the top's registers out
of the SRAM stack's side channels and the gap between its SRAMs, and builds
and signs off the layouts once for both:

- the four SDCs gave the SRAM clock pins ``set_clock_uncertainty -hold
  0.074`` alone, which leaves the setup check at those pins to each timer's
  rule for a pin with one value; the pins now also carry the largest setup
  uncertainty of the mode's clocks, since an uncertainty on a pin holds for
  every clock that reaches it and the sign-off takes it as each clock's:
  ctl_clk's 0.565 ns in the top's functional mode (core_clk, which clocks
  every SRAM, has 0.283 ns), core_clk's 0.283 ns in the partition and 1.2 ns
  in both shift modes (dd15389, fe1e326);
- ``make sram-derates`` evaluates the uncertainties of each SDC in Tcl and
  fails on any object other than a clock with a setup or hold uncertainty
  alone and on SRAM clock pins without that setup value; its bad inputs add
  the top's functional SDC without the pins' setup line, with core_clk's
  value there, and the partition's shift SDC with 0.05 ns there (fe1e326);
- after global placement the top's registers leave the stack's channels and
  the gap between u_align_local and u_align1, moved to the row above the upper
  SRAM's halo at their own x (flow/meq_top/stack_registers.tcl, 6db1765).

The RTL, testbench, pins, outline and arrangement are those of release 1.6,
and so are the limits. The partition's netlist and routed layout are release
1.6's (DEF 9e5243b3..., release 1.4's): its SDCs gained at the SRAM pins
the setup value that the timer already took from core_clk there. The top is
synthesized again, since its synthesis times the SRAM inputs against the
larger uncertainty.

How the steps were found
------------------------

The flow's timer already applied core_clk's setup uncertainty at the SRAM
pins when they had the hold alone: the partition's worst setup and hold paths
into its tap bank at ss report -0.283 ns and 0.074 ns of clock uncertainty
with the SDC before and after dd15389, and both levels' netlists and routed
DEFs stayed byte for byte the same. With core_clk's 0.283 ns at the top's
SRAM pins (dd15389), the top's early sign-off run in CI failed its sdc check::

  fail uncertainty/func: ctl_clk setup: 0.283 ns (above 0 and at least 0.565);
  rx_clk0 setup, rx_clk1 setup, rx_clk2 setup: 0.283 ns (above 0 and at least 0.48)

With the largest value of the mode's clocks (fe1e326) the check passed (26 of
26) on the placed top, and a release run of fe1e326 gave SIGNOFF PASS at
``meq_stream`` and SIGNOFF OPEN at ``meq_top`` on the die-area goal alone,
but its second build of the top (placement seed 7) missed the 4.0 ns aim:
core_clk insertion 4.049 ns at ss. The tree builder had given the top's own
tree 3.26 to 3.33 ns of latency (path depth 11 to 13), where the first build
had 1.89 to 1.99 ns (9 to 10). The timing-driven placer had put 24 of
u_align's read-data registers in the stack's channels and the gap, down to
y 427 um, 0.6 mm south of the middle band, although soft blockages cover
them; the builder balances all of the top's registers to the branch that
reaches them, and the trunk's balance then put the copies as late. Built
again without ``-latency_for_inputs trees`` the same seed gave the same tree,
so the option was not the cause. With the placement step, trial builds on
fe1e326's partition and netlist gave 0.316 / 3.790 ns (5 registers moved) and
0.380 / 3.809 ns (28 moved, the farthest by 532.3 um), and the release run
below gave the same figures.

The release run
---------------

The release run took a fresh clone of 6db1765 with an empty build folder and
an empty HOME and ran ``make signoff SIGNOFF_ARGS=--record "CROSSING_RUN=release
run 1.7"``: both levels synthesized and laid out, the full sign-off of
``meq_stream`` and then ``meq_top``, each with its edge-fed IR-drop run, and
the own checks (layout checks, the Gray-bus check and its bad inputs, the
elastic-buffer run on the RTL and on the routed netlists with its bad inputs,
the hand-off views with their check, comparison and checksums, the crossing
report, the SRAM derates and paths, the latency points, the second build of
the top and the pictures). It started at 16:27 and ended with exit 0 at
17:38, on 4 threads a run, while the CI run of the same commit, in a clone
of its own with an empty HOME, went on beside it. ``signoff run --release``
then ran at both levels on the same build. The CI run passed in 87 minutes
(16:27 to 17:54).

The routed DEFs of the release build are those of the CI build of the same
commit and of the trial builds above, byte for byte; the partition's is
release 1.4's to 1.6's::

  9e5243b32c9095d6...  build/meq_stream/results/sky130hd/meq_stream/base/6_final.def
  222a86112f1d894c...  build/meq_top/results/sky130hd/meq_top/base/6_final.def
  e510a70987aef051...  build/second/meq_top/results/sky130hd/meq_top/base/6_final.def

The 24 hand-off views of the release and CI builds have the same SHA-256
(runs/handoff-views.sha256). Against release run 1.6, 14 views differ: the
four SDCs, and every other view of the top. The partition's netlists, GDS,
LEF, SPEF and timing views are those of release 1.6.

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

Release 1.6 figures from release run 1.6 (commit fa8d152), release 1.7 from
release run 1.7 (commit 6db1765); ss unless named.

==========================================  ====================  ====================
Figure                                      release 1.6           release 1.7
==========================================  ====================  ====================
meq_top cells after synthesis               9,795                 9,723
meq_top setup / hold slack (sign-off)       +1.539 / +0.123 ns    +1.134 / +0.114 ns
meq_stream setup / hold slack (sign-off)    +0.343 / +0.138 ns    +0.343 / +0.138 ns
meq_stream timed endpoints / exceptions     20,224 / 6            20,224 / 6
meq_top timed endpoints / exceptions        22,174 / 16           22,176 / 16
core_clk insertion / skew, first build      3.744 / 0.334 ns      3.790 / 0.316 ns
core_clk insertion / skew, second build     3.779 / 0.365 ns      3.809 / 0.380 ns
top's own register spread, both builds      0.311 / 0.365 ns      0.268 / 0.271 ns
ctl_clk against core_clk, ss / ff           0.146 / 0.139 ns      0.098 / 0.044 ns
flat setup / hold, ss                       0.264 / 0.487 ns      0.264 / 0.551 ns
flat setup / hold, ff                       3.157 / 0.106 ns      3.040 / 0.104 ns
clock gates, worst gating setup (ss)        252, 2.066 ns         252, 2.066 ns
worst gating hold (ff), both builds         0.516 / 0.488 ns      0.388 / 0.326 ns
hold buffers, top, both builds              1.380 / 1.587%        1.319 / 1.332%
Gray buses, launch / skew (ss)              0.932 / 0.071 ns      0.967 / 0.108 ns
SRAM paths: setup out of the SRAMs (ss)     2.289 ns              1.768 ns
SRAM paths: hold into the SRAMs (ff)        0.194 ns              0.188 ns
power (tt, workload)                        235.1 mW              235.3 mW
IR drop fed at the edges                    0.104 / 0.611%        0.104 / 0.611%
hand-off view against flat, worst           0.017 ns              0.042 ns
==========================================  ====================  ====================

The top's worst sign-off setup path at ss is now the core reset's bound from
``core_rst_n`` (1.134 ns against its 5.0 ns maximum delay); the worst hold is
``s_axi_wdata[16]`` into ``u_regs/w_data[16]`` at ff (0.114 ns). The worst
setup out of the SRAMs is ``u_align1``'s ``dout1[1]`` into
``u_align/rd_data_q[29]`` (1.768 ns at ss).

On the second build the copies' sink middles stood 0.030 ns before the top's
registers' at the tree stage and 0.107 ns before them once routed (without
derates); the ECO changed no partition clock cell, and the skew of 0.380 ns
leaves 0.020 ns of the 0.40 ns aim.

Hand-off comparison
-------------------

``make handoff-compare`` in the release run (slack in ns, flat and on the
timing view)::

  corner  group    setup flat  setup view    diff  hold flat  hold view    diff
  slow    rx0           7.538       7.538  +0.000      1.554      1.554  +0.000
  slow    rx1           7.585       7.589  +0.004      1.657      1.653  -0.004
  slow    rx2           7.339       7.344  +0.005      1.791      1.788  -0.003
  slow    tx            2.372       2.368  -0.004      1.145      1.147  +0.002
  slow    samples       3.355       3.344  -0.011      0.547      0.553  +0.006
  slow    soft          2.275       2.267  -0.008      1.385      1.389  +0.004
  slow    axi           5.584       5.582  -0.002      0.591      0.590  -0.001
  slow    test          3.837       3.816  -0.020      0.980      0.968  -0.012
  fast    rx0           8.148       8.148  +0.000      1.773      1.773  +0.000
  fast    rx1           8.184       8.184  +0.001      1.777      1.776  -0.001
  fast    rx2           8.072       8.072  +0.001      1.864      1.865  +0.001
  fast    tx            3.869       3.867  -0.001      0.350      0.350  +0.000
  fast    samples       4.522       4.523  +0.001      0.100      0.101  +0.001
  fast    soft          3.747       3.745  -0.002      0.430      0.431  +0.001
  fast    axi           8.360       8.359  -0.000      0.115      0.115  -0.000
  fast    test          6.811       6.769  -0.042      0.280      0.275  -0.005
  largest difference: -0.042 ns, setup of test pins at fast

The resets are not compared (flat 1.107 ns, view 4.632 ns of setup slack at
ss; 3.642 and 4.921 ns at ff). The hand-off SDC's core_clk reference register
(``psum_i_b[25]``) arrives 0.062 ns after the flat mean at ss and 0.024 ns at
ff.

Own checks and mutants
----------------------

Every own check of ``make signoff`` passed: clock trees (first build
0.316 / 3.790 ns, second 0.380 / 3.809 ns against 0.40 / 4.0), flat timing,
the Gray buses (6 pointer buses at 2 corners) and their 10 bad inputs, hold
buffers, utilization (37.4% from the scan netlists, 41.1% placed, against
55%), the clock-tree rule on every clock net above the registers, the
elastic-buffer runs on the RTL and the routed netlists with their bad
inputs, the hand-off views, their check at 3 corners, comparison and
checksums, the SRAM derates and the 48 SRAM path groups with their bad
inputs, the latency points of both builds (runs/latency/release-1.7-first.txt
and release-1.7-second.txt), the edge-fed IR drop (0.1035% and 0.6111%) and
its bad inputs, and the pictures (doc/layout.png and doc/clock_tree.png,
drawn from the release layout, naming 6db1765 with the crossing report and
runs/signoff.csv changed).

Mutants: meq_top 93.3% (28 of 30) and 95% (19 of 20), survivors 13, 24 and 96;
meq_stream 100% (30 of 30) and 85% (17 of 20), survivors 95, 107 and 109, all
control mutants. Three of the mutants counted as caught were not caught by
a check: the top's mutant 23 (the waiting-burst load stuck at 0) and the
partition's mutants 3 (a context-history clock gate's clock inverted) and 28
(the filter window never reset) have the verdict "hung", each in the same
run (the reset test with seed 6, followed by the resynchronized read). All
three survived in release run 1.6 on the same RTL and testbench. The cause of
the hang, the mutant or the load of the machine, on which a CI run went on
beside the release run, was not established. The partition's control mutant
107, set aside and redrawn in release run 1.6, survived in this draw.
Coverage: meq_stream 100% of lines and 99.19% of branches, meq_top 98.8% and
98.15%.
