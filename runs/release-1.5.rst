Release run 1.5
===============

Release 1.5 is commit c84c8be. It gives the core_clk insertion a margin and
makes the clock figures a property of the flow: the partitions' clock pins
leave the tree builder's nets and get a trunk of their own, the copies and
the top's registers are balanced on the middles of their sink ranges without
derates, and a second build of the top on the same partition shows the
figures again. The synchronized resets reach the clock-gate enables on a
branch of their own. The RTL, the testbench, the outline, the pins, the
arrangement and the partition's layout are those of release 1.4. The latency
in parts, both builds and the reset paths are recorded in
runs/latency-parts.rst.

The commits came in this order: the clock-tree check's latency parts and
their record on the release 1.4 layout (b4c9256), the build root and
placement seed of the flow runs (23e9699), the partitions' trunk and the
balance on middles (899a079), the reset branch and the second build
(966b82b), the pictures (7be65d8), the trunk nets named apart from their
inverters (7889854), the stricter flat session of the hand-off comparison
(002c198) and the release aims in the clock-tree check, CI and
``make signoff`` (c84c8be). The release run took a fresh clone of c84c8be
with an empty build folder and an empty HOME and ran ``make signoff
SIGNOFF_ARGS=--record "CROSSING_RUN=release run 1.5"``: both levels
synthesized and laid out, the full sign-off of ``meq_stream`` and then
``meq_top``, each with its edge-fed IR-drop run, and the own checks (layout
checks, the Gray-bus check and its bad inputs, the elastic-buffer run on the
RTL and on the routed netlists with its bad inputs, the hand-off views with
their check, comparison and checksums, the crossing report, the SRAM derates
and paths, the latency points, the second build of the top and the
pictures). It started at 01:00 and ended with exit 0 at 01:49, on 4 threads
a run, while the CI run of the same commit went on beside it and passed in
47 minutes. ``signoff run --release`` then ran at both levels on the same
build.

The routed DEFs of the release build are those of the development build and
of the CI build of the same commit, byte for byte; the partition's is release
1.4's::

  9e5243b32c9095d6...  build/meq_stream/results/sky130hd/meq_stream/base/6_final.def
  dfaa7afac272dc28...  build/meq_top/results/sky130hd/meq_top/base/6_final.def
  f299de4622a29c4c...  build/second/meq_top/results/sky130hd/meq_top/base/6_final.def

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

Release 1.4 figures are from release run 1.4 at b93a47c, release 1.5 figures
from this run at c84c8be; the second build is ``make top-second`` in the same
run.

=================================  ===========================  ===========================  ===========================
Figure                             Release 1.4                  Release 1.5                  Release 1.5, second build
=================================  ===========================  ===========================  ===========================
core_clk insertion / skew at ss    4.434 / 0.345 ns             3.661 / 0.284 ns             3.721 / 0.313 ns
latest core_clk sink               g_stream[1] tap bank clk0,   g_stream[1] tap bank clk0,   g_lane[1] deframer tag[6],
                                   4.434 ns                     3.661 ns                     3.721 ns
earliest core_clk sink             g_stream[0] u_filter         u_regressor data[111],       scan_lockup_12_0, 3.408 ns
                                   window[95], 4.090 ns         3.377 ns
trunk to each copy (cell before    2.065 to 2.137 ns            1.424 to 1.426 ns            1.433 to 1.459 ns
its pin, output)                   (clkbuf_8, buf_4, buf_6)     (clkinv_16)                  (2 inv_12, 2 clkinv_16)
copy's own tree, mean              2.092 to 2.132 ns            2.043 ns                     2.043 to 2.061 ns
top's own registers, mean /        4.218 / 0.289 ns             3.515 / 0.260 ns             3.597 / 0.313 ns
spread
copies' middles against the top    -0.021 to +0.065 ns          +0.021 to +0.025 ns          -0.009 to +0.000 ns
copy's sink range with SRAM pins   0.259 ns                     0.259 ns                     0.259 ns
estimate to extraction, insertion  +0.092 ns                    -0.007 ns                    +0.075 ns
ctl/core at the crossings (ss)     0.125 ns                     0.140 ns                     0.135 ns
ctl/core at the crossings (ff)     0.058 ns                     0.086 ns                     not measured
gating checks, 251 gates, setup    0.671 ns                     2.066 ns                     2.066 ns
(ss)
gating checks, hold (ff)           0.567 ns                     0.561 ns                     0.490 ns
worst reset path into a gate       0.671 ns                     over 2.066 ns                over 2.066 ns
enable (ss)
hold buffers, partition / top      0.390% / 1.620%              0.390% / 1.704%              0.390% / 1.401%
rx_clk skew / insertion, worst     0.071 / 1.287 ns             0.070 / 1.302 ns             0.118 / 1.253 ns
flat timing, ss setup / hold       0.264 / 0.441 ns             0.264 / 0.438 ns             0.264 / 0.463 ns
flat timing, ff setup / hold       3.048 / 0.122 ns             3.059 / 0.112 ns             3.079 / 0.125 ns
sign-off slack, meq_stream         +0.343 / +0.138 ns           +0.343 / +0.138 ns           (same partition)
sign-off slack, meq_top            +0.732 / +0.115 ns           +0.750 / +0.102 ns           not run
SRAM paths, worst setup at ss      1.085 ns into, 2.126 ns      1.085 ns into, 1.768 ns      not run
                                   out of                       out of
SRAM paths, hold into at ff        0.370 / 0.169 ns             0.370 / 0.156 ns             not run
(partition / top)
Gray buses, ss launch / skew       0.983 / 0.105 ns             0.981 / 0.091 ns             not run
Gray buses, ff launch / skew       0.322 / 0.041 ns             0.322 / 0.035 ns             not run
power at tt, all levels            236.2 mW                     235.3 mW                     not run
edge-fed IR drop, partition / top  0.104% / 0.613%              0.104% / 0.611%              not run
scan chains                        1,228 / 1,228 / 1,227 and    the same (CI)                not run
                                   967 / 966 / 966 / 966
die                                4,877,852 um2                4,877,852 um2                4,877,852 um2
routing, DRC, LVS, antennas        clean                        clean                        not run
hand-off comparison, worst         0.041 ns (rx_skip1 setup,    0.034 ns (rx_skip1 setup,    not run
                                   slow)                        slow)
hand-off views the same in a       all 24                       all 24 (CI build)            not run
second build
mutants caught, top / partition    27 of 30 / 28 of 30          27 of 30 / 28 of 30          not run
=================================  ===========================  ===========================  ===========================

The second build was not signed off: it exists to show that the clock
figures hold for another placement of the top on the released partition, and
its clock-tree check, latency points, flat timing and hold buffers ran on it.

Hand-off comparison
-------------------

The comparison of the timing views with the flat top held every port group to
0.05 ns. Its worst difference, at release 1.4 0.041 ns and now 0.034 ns, is
the setup of lane 1's skip word at ss. Its cause lies in the layout, not in
the view: the input buffer of ``rx_skip1`` was placed 746 um from its pin,
so the pin drives 0.121 pF of wire with about 1.2 kOhm of resistance. The flat
timing drives that resistive wire from the buf_4 driving cell, while the view
holds it as one pin capacitance and counts the wire inside its setup arc as
if an ideal ramp arrived at the pin; that costs the view 0.049 ns, of which
its table interpolation gives back 0.009 ns. The difference follows the pin's
wire across ports (samp_sync 0.110 pF and -0.018 ns, rx_skip0 0.164 pF on a
buf_6 and -0.015 ns), and release 1.4's placement made rx_skip1 the lane's
worst setup port. A boundary buffer fixed beside each input pin would remove
it; that is a layout change left for a later release.

On the first trunk the comparison failed its test group by 0.183 ns. Two of
the trunk's inverters bore the names of the nets they drive, which the
router's timer resolved but OpenSTA, the comparison's timer, read as pins of
the cells: it dropped those nets' wires (541 reader warnings at ss, filtered
out by the make rule) and put the partitions' clock 0.17 ns early in the flat
session. The nets now have names of their own (7889854), and the flat session
fails on any message of the parasitics reader (002c198), which
``handoff-compare-bad`` shows on parasitics naming a net the netlist lacks.

``make handoff`` in the release run wrote the 24 views and their SHA-256
list, which the integration notes give as a table and
runs/handoff-views.sha256 keeps. The CI build of c84c8be wrote the same 24
sums::

  candidate .../ci15/moundridge/build/handoff/views.sha256: the build in build/, source c84c8be with no changes
  PASS handoff-sums: all 24 views the same

Pictures
--------

doc/layout.png and doc/clock_tree.png were drawn by ``make pictures`` in the
release run from its routed top; each names commit c84c8be and the two
records that the run itself had rewritten by then (doc/crossing_report.rst
and runs/signoff.csv).

Not run and not covered
-----------------------

- The release run does not run latency, scan shift, equivalence of the
  routed netlists, the four-state runs, the unit benches or the TAPS runs. CI
  ran them at the same commit.
- The second build of the top was read by the clock-tree check, the latency
  points, flat timing and the hold-buffer check only; it was not signed off.
- The top's worst sign-off path at ss is now a recovery check of the same
  reset chain, ``u_core_rst.stage2`` through 25 buffers into the asynchronous
  reset of ``u_regs/u_bridge.drop_clear[0]``, at 0.750 ns. The enables took
  a branch of their own; the chain itself was left as repair builds it.
- The copies' late tail (the tap bank's write clock, the latest sink of the
  first build) was left in the partition's tree, which was not changed.
- The SRAM figures are estimates on derated typical views, with the slew at
  the SRAM pins beyond the views' tables.
- Mutant 23 of the top still survives with its case recipe in
  runs/mutant-cases.rst, since the bench is locked.
