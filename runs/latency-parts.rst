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
