core_clk balance after the SRAM derates
=======================================

At release 1.3 the core_clk skew over all sinks at ss was 0.509 ns against
the 0.6 ns of the specification, and both of its ends were SRAM clock pins on
the tree builder's macro tree: lane 2's alignment SRAM at 3.194 ns and the
third partition copy's tap-bank read clock at 3.702 ns. The clock work below
started from the layout rebuilt on the SRAM derates (commit d45cf14,
runs/sram-derates.rst) and ended at commit a2a97b1; b93a47c then renamed the
SRAM clock copies' nets apart from their cells, with the same figures. Every figure is from
``make clock-tree`` (flat timing of both netlists on extracted parasitics,
slow corner, arrivals with the constraints' derates unless said otherwise)
on the build of the commit named.

The derated build
-----------------

The rebuild alone moved the tree: its skew was 0.362 ns at 3.810 ns of
insertion, between the top's lockup latch ``scan_lockup_15_6`` (3.449 ns) and
a register of the first partition copy (3.810 ns). The SRAM clock pins lay
from 0.214 ns before the registers' mean (lane 2's alignment SRAM) to
0.030 ns after it. All four copies came late against the top's own
registers, by +0.078 to +0.094 ns, because the cell before each copy's clock
pin was chosen on placement estimates against the middle of the view's two
clock paths, which counts neither the routed wire nor the slew at the pin.
Without derates the copies were +0.075 to +0.089 ns late and each spanned
0.151 ns. The clock-rule check failed the partition on 132 clock nets above
its registers without the tree's rule (the lower half of its tree levels,
its clock-gate outputs, its leaves into clock gates and the tap bank).

Changes
-------

SRAM clock pins on the register tree. The layout flow takes the SRAM clock
pins off the clock net before the tree is built (flow/common/pre_cts.tcl)
and, once it is built, gives each pin a copy of a register-tree leaf cell fed
from the same net as that leaf (flow/common/sram_clocks.tcl). For each pin,
the copies of the four nearest leaves that clock flops are tried on
placement estimates beside the leaf, midway and beside the pin, in the leaf's
size and in the largest of its family, and the pin keeps the one that brings
it nearest the registers' mean arrival.

Copy entry. The partition's slow view session now writes the partition's
register arrivals behind its clock pin, with and without derates, and their
mean for clock-pin slews from 0 to 0.8 ns (0.47 ns more a ns of slew). The
tree stage chooses a cell before each copy's pin against that table at the
pin's own slew, and the ECO stage on the routed top resizes the cell that
drives each copy's pin alone against the extracted arrivals, one swap a
pass while that brings the copy 5 ps nearer, from buffers, clock buffers,
clock delay cells and inverters of the same polarity.

Rule on every clock net. The flow gives the tree's rule to every clock net
that drives more than register and latch clock pins, and every script that
makes a clock net gives its net the rule. Cells on ruled nets get free sites
beside them (two at the top, three in the partition), and the partition's
clock gates and the roots of their branches get six. The ECO stage runs the
clock-rule check on its database and routes again any clock net that lost
the rule in detailed routing, up to three rounds.

Top's tree bound. With the other ends gone, the top's own registers spread
over 0.25 to 0.49 ns from build to build. The tree builder's report gave the
whole 0.3 ns bound to skew on purpose ("a tree with skew on purpose ...
takes up the limit of 300 ps"), so the top's bound is 0.15 ns.

Attempts
--------

Each attempt was built from the tree stage on (the partition from the tree
stage, the top from its floorplan, since the partition's views changed) and
read with ``make layout-checks``.

==  ==============================================  =====  =====  ==================  ============
#   Change                                          Skew   Ins.   Copies (ns)         Clock rules
==  ==============================================  =====  =====  ==================  ============
0   derated build, release 1.3 clock flow           0.362  3.810  +0.078 to +0.094    132 nets bare
1   SRAM pins on the nearest leaf by distance       1.395  4.146  +0.110 to +0.249    not read
2   leaf chosen by arrival; slew-aware copy entry   0.389  3.612  -0.131 to -0.002    not read
3   ECO sizes the cell before each copy's pin       0.392  3.612  -0.010 to +0.023    4 nets lost
4   three free sites in the partition               0.517  3.901  -0.028 to +0.047    4 nets lost
5   SRAMs behind copies of leaf cells               0.345  3.596  -0.034 to +0.015    1 net lost
6   four free sites in the partition                0.450  3.816  -0.017 to +0.007    3 nets lost
7   clock gates 6 sites; top tree bound 0.15 ns     0.318  3.744  -0.038 to -0.006    3 nets lost
8   ECO routes lost-rule nets again; trunk fix      0.345  4.434  -0.054 to +0.032    pass
==  ==============================================  =====  =====  ==================  ============

Attempt 1 put the tap bank's write clock on a leaf that feeds clock gates,
which ends 1 ns early, and trimmed the copies the wrong way, since the copy's
own arrivals counted no slew at its pin. Attempt 2 fixed both (the copies
then sat within 0.131 ns, and the ECO found no cell of its own before them to
size). Attempts 2 to 4 hung the far SRAM pins straight on a leaf, whose
registers then carried the long wire (lane 0's alignment SRAM and its leaf's
registers at 3.87 to 3.90 ns in attempt 4), which the leaf copies of attempt
5 removed. Attempts 4 and 6 changed the partition, so the top was placed and
its tree built again, and its own registers' spread moved with it. The rule losses all lay among the update unit's 55 clock gates,
where every net is ruled; more free sites moved them but did not end them,
and routing the lost nets again once the rest stands did. In attempt 8 the
ECO at first inserted a buffer at ctl_clk's source, because an antenna diode
on the port net cut its trunk walk, and kept it although it made the
crossings worse (-0.708 ns). The walk now passes diodes and the stage takes
out a source buffer that helps nothing; the crossings then read -0.125 ns.

Result
------

Commit b93a47c, build with routed DEFs 9e5243b3... (partition) and
ad446b40... (top)::

  PASS clock-tree: skew/insertion (ns) at ss_100C_1v60: core_clk 0.345/4.434, rx_clk0 0.046/1.119,
    rx_clk1 0.062/1.287, rx_clk2 0.071/0.779, copies from the top -0.054 to +0.032
    (-0.052 to +0.030 without derates), ctl/core -0.125

The earliest sink is a register of the first partition copy
(``u_filter/window[95]``, 4.090 ns) and the latest the second copy's tap-bank
write clock (``u_tap_bank.u_macro/clk0``, 4.434 ns). The registers alone span
4.090 to 4.417 ns; the top's own lie from 4.095 to 4.385 ns (0.289 ns), and
each copy spans 0.242 ns with derates and 0.230 ns without. The tap bank's
write clock is the one SRAM pin after every register: it sits at the bank's
south-west corner, 700 um from the nearest flop, and its leaf copy beside the
leaf drives that wire, which leaves it 0.216 ns after the registers' mean.
The first copy comes 0.054 ns early, the offset that the ECO could not size
away in 5 ps steps. The skew is thus set by the spread inside one partition
copy (0.242 ns) plus the tap-bank write clock's wire, with the copies within
0.054 ns of the top.

The other clock figures on the same build, each read after the tree:

=================================  ====================  ====================
Figure                             Derated build         Commit b93a47c
=================================  ====================  ====================
core_clk skew / insertion at ss    0.362 / 3.810 ns      0.345 / 4.434 ns
core_clk skew / insertion at ff    0.121 / 1.379 ns      0.137 / 1.590 ns
ctl/core at the crossings, ss      -0.126 ns             -0.125 ns
rx_clk0, 1, 2 skew at ss           0.048, 0.031, 0.058   0.046, 0.062, 0.071
gating setup / hold at ss (251)    1.995 / 1.725 ns      0.671 / 1.888 ns
gating hold at ff                  0.511 ns              0.567 ns
hold buffers, partition / top      0.347% / 1.681%       0.390% / 1.620%
partition view clock paths, ss     1.759 / 1.940 ns      1.836 / 2.082 ns
partition view clock paths, ff     0.621 / 0.680 ns      0.652 / 0.745 ns
partition registers, no derate     not written           1.836 to 2.066 ns
scan chains, partition              1,228, 1,228, 1,227   1,228, 1,228, 1,227
scan chains, top                   967, 966, 966, 966    967, 966, 966, 966
=================================  ====================  ====================

The view's two clock paths (shortest early, longest late, with the func
constraints' 5% derates) lie 0.246 ns apart at ss while the partition's
registers without derates span 0.230 ns, so the gap of about 10% of insertion
between the view's paths is the derates' and was left alone.

Weaknesses
----------

The insertion at ss, 4.434 ns, is 0.066 ns under the 4.5 ns of the
specification. It rose by 0.69 ns from attempt 7 to attempt 8 when the
partition's rerouted nets changed its views and the top was placed again; the
tree builder's latency is not bound by the flow. The top's own spread moved
between 0.25 and 0.49 ns from build to build with no change to the top, so
the 0.345 ns skew of the release is one draw of that spread, not a bound. The
gating setup at ss fell to 0.671 ns at a waiting-burst gate of the
regressor. The SRAM pins far from any flop are clocked up to 0.216 ns after
the registers' mean.
