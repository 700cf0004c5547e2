ECO stage: ctl_clk against core_clk on extracted parasitics
===========================================================

The clock balance after the tree (``flow/meq_top/clock_balance.tcl``) adds
clock buffers ahead of ctl_clk's root until its mean arrival, on placement
estimates at ss, is no earlier than core_clk's. Extraction of the routed top
reads core_clk 0.17 to 0.19 ns later against ctl_clk than those estimates, so
the crossings of run 8 differed by up to 0.250 ns at ss against the 0.3 ns of
the specification (Clock trees), and a new placement could use up the rest.

The ECO stage (``flow/common/eco.tcl``, settings in ``flow/common/eco.mk``
and ``flow/meq_top/eco.mk``) runs after detailed routing and fill, on
``5_3_fillcell.odb``. It extracts each corner with its own rules (the kit's
maximum rules at ss, minimum at ff), measures core_clk minus ctl_clk arrival
at every register pair that crosses between them, and, where the worst
difference at either corner is over 0.15 ns, resizes the single-load buffers
of ctl_clk's trunk, one swap a pass, until the differences centre on zero.
Limits, setup and hold are then repaired where they are missed. Every other
cell is locked for legalization, the nets whose pins changed or moved lose
their wires and are routed again, and fill and supplies are restored. Its
result, ``5_4_eco.odb``, becomes the routed database that the final stage
reads; with nothing to fix it is the input unchanged and the final stage is
not redone. The stage fails on a router violation, on an unrouted net and on
antenna violations that it adds.

Runs
----

The first try ran on the copied run-8 top. The checkout's hooks were newer
than the copied databases, so the flow then placed and routed the top again
from its floorplan at commit cec91a8 (the partition's layout and views came
out unchanged), and that layout, whose tree differs from run 8's, is the one
below. ``make final-all`` from that state reproduced it byte for byte.

=====================  ================  ================  =========================
Layout                 ss (ns)           ff (ns)           Source
=====================  ================  ================  =========================
run 8, before          0.022 to 0.250    0.052 to 0.143    ``make layout-checks``
run 8, after           -0.134 to 0.094   -0.014 to 0.077   the stage's own report
cec91a8, before        0.108 to 0.287    0.042 to 0.115    ``make layout-checks``
cec91a8, after         -0.088 to 0.090   -0.020 to 0.053   ``make layout-checks``
=====================  ================  ================  =========================

The table gives core_clk minus ctl_clk arrival over the 242 crossing paths.
On run 8 the stage changed ``ctl_clk_delay5019`` from clkbuf_2 to
clkdlybuf4s18_2; on cec91a8 it changed ``ctl_clk_delay5049`` from clkbuf_2 to
clkdlybuf4s15_2. Each time two nets were routed again with no router
violation. The stage's own figures agree with the project's check within
0.001 ns. The final stage was not run on the run-8 result, so its row rests on
the stage's report alone.

From the stage's report on cec91a8::

  core_clk minus ctl_clk clock arrival at 242 crossing register pairs (ns), aim 0.150
  corner     before                 after
  slow       0.108 to 0.288         -0.088 to 0.091
  fast       0.042 to 0.115         -0.020 to 0.053
  hold WNS fast              0.125      0.119
  router violations 0; antenna violations 1 before, 1 after

Other checks on cec91a8, before and after the stage:

=======================================  ======================  ======================
Check                                    Before                  After
=======================================  ======================  ======================
flat timing, ss setup / hold             0.228 / 0.437 ns        0.228 / 0.437 ns
flat timing, ff setup / hold             3.185 / 0.112 ns        3.185 / 0.112 ns
core_clk skew / insertion (ss)           0.347 / 3.769 ns        0.347 / 3.769 ns
hold buffers, meq_top                    1.550%                  1.550%
sign-off slack (setup / hold)            1.158 / 0.098 ns        1.158 / 0.118 ns
sign-off electrical, clocks              pass, pass              pass, pass
sign-off clocks: port skew               0.112 ns                0.112 ns
sign-off routing, antenna                not run                 pass, pass
=======================================  ======================  ======================

The sign-off rows come from ``signoff run signoff/meq_top.toml --only
slack,electrical,clocks`` (and ``--only routing,antenna`` after the stage).
On the run-8 top the same three groups passed before the stage with 0.916 /
0.109 ns of setup and hold slack.

The flow's own antenna check reads one violation on the re-routed top before
and after the stage: ``net5930`` into ``g_stream[2].u_stream/samp_i[4]``, met2
side-area ratio 478 against 400. Three rounds of repair in the stage did not
remove it; the sign-off's antenna check passes the same layout. The partition
had nothing to fix, so its routed database passed through unchanged.

The repair branch was tried once on the partition with a hold margin of
0.2 ns in place of 0.05 ns: 806 hold buffers and 132 resized cells, 1,527 nets
routed again with no router violation, in 8 s. That result was discarded.

Run times with four threads: the stage took 17 to 19 s at the top and 5 s at
the partition; ``make final-all`` of both levels took 182 s; the layout checks
took about 2 minutes with extraction, and each sign-off run of three groups
about 95 s.

The pre-balance stays. It adds 13 clkbuf_2 cells, about 2 ns, which no sizing
of one trunk can give; the stage then corrects the last 0.1 to 0.2 ns on
extracted parasitics.

Not checked: the full sign-off (DRC, LVS, equivalence and the rest) of the
changed top; the buffer that the stage inserts where a trunk has no
single-load cell, which no layout here has needed; a second round of the
balance after routing, which the stage does not run.
