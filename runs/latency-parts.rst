core_clk latency in parts
=========================

Release 1.4 met the specification's core_clk insertion of 4.5 ns at ss by
0.066 ns (4.434 ns), with a skew of 0.345 ns. Before any change, the clock-tree
check was given a breakdown of the latency, and ``make latency-points`` read it
on the release 1.4 build (rebuilt from commit 17aff8c, whose layout is release
1.4's: the routed DEFs' checksums 9e5243b3... and ad446b40... are those of the
release run) at four points of the top's build. The partition's final layout,
extracted with the kit's maximum rules, lies under every point.

======== ============================================== ==========================
point    top's database and parasitics                  partition
======== ============================================== ==========================
builder  tree stage's result, placement estimate        final, extracted
grt      global route, global-route estimate            final, extracted
drt      detailed route before the ECO, extracted       final, extracted
eco      the ECO's result (the final top), extracted    final, extracted
======== ============================================== ==========================

The parts, for every partition copy and for the top's own registers, at ss
with and without the constraints' derates, are the arrival at the output of
the cell before each copy's clock pin (the top's trunk with that cell), the
arrival at the copy's first cell behind the pin, the copy's own tree from
that cell to the mean of its registers, the top's own registers, and the
delay by which the top's registers trail the copies (the difference of the
means). The gap between the builder's estimate and the extracted arrival is
printed against the first point.

Release 1.4
-----------

From ``runs/latency/release-1.4.txt`` (derated figures in ns):

======== ========= ===== ============= ======== ======== ====== ==========
point    insertion skew  trunk         own tree top mean trail  top spread
======== ========= ===== ============= ======== ======== ====== ==========
builder  4.342     0.356 2.006 - 2.090 2.060    4.083    -0.032 0.253
grt      4.830     0.628 2.209 - 2.387 2.060    4.557    +0.181 0.375
drt      4.384     0.380 2.011 - 2.109 2.061    4.217    +0.094 0.290
eco      4.434     0.345 2.065 - 2.137 2.108    4.218    -0.000 0.289
======== ========= ===== ============= ======== ======== ====== ==========

The part that grew is the top's own register tree. From the builder's
estimate to the extracted detailed routes its mean moved by +0.134 ns
(4.083 to 4.217 ns), while each copy's trunk moved by -0.012 to +0.020 ns
and the copies' own tree not at all. The ECO then slowed every copy to meet
the top: it resized the cells before the copies' pins from clkbuf_16 to
clkbuf_8, buf_4, buf_6 and buf_6, which added 0.033 to 0.105 ns to the trunk
and, through the slower slew at the pin, 0.032 to 0.072 ns to the copies' own
tree. The latest sink is the second copy's tap-bank clock at 4.434 ns. The
global-route estimate reads 0.49 ns high and is no guide to the routed tree.

The size of the whole comes from the tree's build. The tree builder took the
partition clock pins into its one tree, reaching them through six cells at
1.63 ns (no derates), and held the top's own registers back, 14 to 16 levels
deep, until they met the pins plus the partition's clock path of the view
(2.04 ns, the mean of its late rise and fall paths under the 5% derates). On
the same placement with the partitions' pins taken off its nets, the builder
put the top's own registers at 2.53 to 2.62 ns (its own report, 13 levels).
The top's 1.3 ns of padding and the copies' 1.9 ns trunk are therefore the
lever, more than the partition's own 1.96 ns tree.

Changes
-------

The partitions' clock pins leave the tree builder's nets before the tree is
built, as the SRAM clock pins already did (flow/common/pre_cts.tcl), so that
its tree serves the top's own registers alone; on the release 1.4 placement
it then put them at 2.53 to 2.62 ns by its own report, 13 levels deep. The
tree stage (flow/meq_top/clock_balance.tcl) gives the four pins a trunk of
their own from the core_clk port: six clkinv_16 (beside the port, halfway
down, above the partitions' middle, halfway to each pair of pins, between
each pair and before each pin), placed symmetrically so that the copies come
alike. A first trunk of four clkbuf_16 took 1.9 ns to the pins, with a slew
of 0.51 ns on the two long branches; the inverter trunk takes 1.4 ns. The
copies and the top are then balanced without derates on the middles of their
sink ranges: each copy's middle is its pin's arrival plus the partition's own
middle at the pin's slew, which the partition's slow view session now writes
as a table (``underated_middle_at_slew``, SRAM clock pins included). The
later side is met by delay cells ahead of the earlier one, ahead of the tree
builder's root when the copies are late and ahead of the trunk when they are
early. On both builds the copies came late, and one or two delay cells went
ahead of the top's tree. A copy is never slowed to meet the top. The ECO
stage (flow/common/eco.tcl) repeats that balance on the extracted layout
before the ctl_clk crossings, resizing the delay cells first and then the
entry cell of a copy that comes early against the latest copy.

The views' timing and clock paths are unchanged, since the partition was not
touched: its routed DEF is release 1.4's (9e5243b3...), and its views are
byte for byte those of release 1.4 but for the added table.

Two smaller findings came on the way. ctl_clk's delay chain ahead of its
tree kept its last buffer even where that buffer left ctl_clk further from
core_clk than before; it now goes again in that case. And the first trunk
named two of its inverters after the nets they drive, which the router's
timer resolved but OpenSTA, which the hand-off comparison uses, did not: it
dropped those nets' wires and put the partitions' clock 0.17 ns early, so
the comparison's test group failed by 0.183 ns. The nets now have names of
their own, and the comparison's flat session fails on any message of the
parasitics reader (runs/release-1.5.rst, Hand-off comparison).

Release 1.5, first build
------------------------

From ``runs/latency/release-1.5-first.txt`` (derated figures in ns):

======== ========= ===== ============= ======== ======== ====== ==========
point    insertion skew  trunk         own tree top mean trail  top spread
======== ========= ===== ============= ======== ======== ====== ==========
builder  3.669     0.303 1.390 - 1.393 2.043    3.509    +0.067 0.225
grt      4.022     0.387 1.656 - 1.658 2.047    3.855    +0.145 0.279
drt      3.747     0.348 1.424 - 1.427 2.043    3.625    +0.150 0.259
eco      3.661     0.284 1.424 - 1.426 2.043    3.515    +0.041 0.260
======== ========= ===== ============= ======== ======== ====== ==========

Release 1.5, second build
-------------------------

``make top-second`` built the top again in build/second on the partition and
views of the first build, with the placer's seed set to 7 where the flow
leaves it at 1. Another thread count (6 in place of 4) had given a layout
identical byte for byte to the first, so it varied nothing. The partition's
checksums, written before the build and checked after it, are in
``runs/latency/release-1.5-partition.sha256``. From
``runs/latency/release-1.5-second.txt``:

======== ========= ===== ============= ======== ======== ====== ==========
point    insertion skew  trunk         own tree top mean trail  top spread
======== ========= ===== ============= ======== ======== ====== ==========
builder  3.647     0.301 1.382 - 1.389 2.043    3.512    +0.076 0.279
grt      3.920     0.356 1.653 - 1.679 2.049    3.755    +0.033 0.342
drt      3.721     0.328 1.418 - 1.459 2.042    3.596    +0.109 0.313
eco      3.721     0.313 1.433 - 1.459 2.052    3.597    +0.092 0.313
======== ========= ===== ============= ======== ======== ====== ==========

Both builds meet the aims of 4.0 ns insertion and 0.40 ns skew at ss, which
the clock-tree check now holds core_clk to (0.6 and 4.5 ns stay the
specification's limits). The first build's latest sink is the second copy's
tap-bank clock at 3.661 ns and its earliest a register of the regressor at
3.377 ns; the second build's latest is a register of lane 1's deframer at
3.721 ns and its earliest a lockup latch at 3.408 ns. Between the builder's
estimate and the routed, extracted top the insertion moved by -0.007 ns on
the first build and +0.075 ns on the second, where release 1.4 moved by
+0.092 ns. On the second build the top's own registers came 0.085 ns later
than estimated, and the ECO gave the two early copies a smaller entry
inverter (clkinv_16 to inv_12) to meet the latest copy.

Skew in three parts
-------------------

=========================================  =============  =============
Part (ss, with derates, ns)                First build    Second build
=========================================  =============  =============
each copy's sink range, SRAM pins in it    0.259          0.259
copies' middles against the top's middle   +0.021 to      -0.009 to
                                           +0.025         +0.000
top's own register spread                  0.260          0.313
core_clk skew over all sinks               0.284          0.313
=========================================  =============  =============

The copies' range is the partition's own, unchanged from release 1.4:
registers from 1.969 to 2.211 ns behind the copy's first cell, and the tap
bank's write clock the latest sink of a copy. It was left in the
partition's tree, since the aim is met without touching the partition. The
top's own spread is 0.260 and 0.313 ns, near the 0.30 ns aimed at, and it now
sets the skew on the second build.

Checks after each tree
----------------------

All from ``make layout-checks`` and ``make top-second`` in release run 1.5:

=====================================  ==================  ==================
Check                                  First build         Second build
=====================================  ==================  ==================
ctl/core at the crossings (ss)         0.140 ns            0.135 ns
gating checks, 251 gates, ss setup     2.066 ns            2.066 ns
gating checks, ff hold                 0.561 ns            0.490 ns
hold buffers, top                      1.704%              1.401%
rx_clk trees, worst skew / insertion   0.070 / 1.302 ns    0.118 / 1.253 ns
flat timing ss setup / hold            0.264 / 0.438 ns    0.264 / 0.463 ns
flat timing ff setup / hold            3.059 / 0.112 ns    3.079 / 0.125 ns
=====================================  ==================  ==================

Reset into the gate enables
---------------------------

The top's worst setup path at ss in release 1.4 ran from
``u_core_rst.stage2`` through the synchronized core reset's net into the
enable of ``u_regressor/g_waiting[0]``'s clock gate, 0.671 ns. Its cause is
the reset's fanout tree: placement and repair build it as a chain that grows
from 13 stages after placement to 24 after global routing, and the path to
the gate passed 23 buffers and inverters over 1,943 um of wire, 6.29 ns of
the 7.26 ns from the clock edge, where the gate's early clock (0.51 ns before
the synchronizer's) and the enable's one nand2 (0.29 ns) cost little. Which
gate sits deep in the chain depends on where repair hangs the branches, so
the path moved between placements. At the tree stage
(flow/meq_top/reset_enables.tcl) the 23 enable-logic pins that take a
synchronized reset now hang on a branch of their own: a small tap beside the
synchronizer's bypass mux, a strong buffer, a repeater toward groups over
900 um away, and one buffer or inverter beside each group of gates (9 on
these builds). The stage prints each gate's clock lead over its registers
(0.40 to 1.01 ns at the top) and its enable's slack. On the routed builds the
worst gating setup over all 251 gates is 2.066 ns, at a gate inside a
partition, so every reset path into a gate enable keeps more than that; on a
trial build of the same script the top's gates took 4.09 to 5.95 ns with 3
or 4 buffers on each path. The worst setup path of the top in the sign-off
is now 0.750 ns.
