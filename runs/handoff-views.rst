Hand-off views and the edge-fed IR drop in the sign-off target
==============================================================

The hand-off views of both levels were written by ``make handoff`` from the
routed layouts of sign-off run 8 (commit 324410f), read back by ``make
handoff-check``, and the partition was signed off once more through ``make
signoff LEVEL=meq_stream``. The top's layout predates commit c3eb44e, which
rebalances the top's scan chains, so its views will change with its next
layout. The views and their corners are described in doc/integration.rst.

Views
-----

``make handoff`` wrote the twelve files of each level in 7 s for the partition
and 16 s for the top, with no layout stage run again. The partition's GDS,
timing views and slow-corner SPEF are byte for byte those that the top was
laid out and signed off on (build/meq_stream/abstract). Its abstract differs
from that view by 28 rectangles of each supply, the met5 straps over the tap
bank, which the grid's pins leave out.

The top's abstract first held only the 247 rectangles of each supply that
its grid's pins give. They reached the core's west and east edges in 26 rows
each, all above the partitions, and in no row of the partitions, where the
modem top feeds the partitions' straps and the bridges to the edges. With
every met5 supply shape added it holds 1,291 (VDD) and 1,290 (VSS), and its
straps reach the west edge in 54 rows and the east edge in 69, as the 123
feed points of the edge-fed IR-drop run do. Met5 stays obstructed over the
whole top, because the straps over the partitions' tap banks are not in the
top's pins.

The timer read each level's netlist, SPEF and written functional SDC with no
loaded net left without parasitics and no unconstrained endpoint, and timed
the top on the partition's hand-off views.

==========  =======  ==============  ==============  ===================
Level       Corner   Setup (ns)      Hold (ns)       Sign-off, run 8
==========  =======  ==============  ==============  ===================
meq_stream  slow     0.228           0.463           0.399 / 0.445
meq_stream  typical  3.297           0.249           3.279 / 0.230
meq_stream  fast     3.527           0.149           3.506 / 0.133
meq_top     slow     0.971           0.470           0.916 / 0.446
meq_top     typical  2.523           0.232           2.580 / 0.220
meq_top     fast     3.153           0.111           3.132 / 0.109
==========  =======  ==============  ==============  ===================

The partition's slow setup slack is 0.171 ns below the sign-off's. Its worst
path is internal (into ``u_filter/prod_qq[2][20]``), and the flow's own
report and the flat timing check gave the same 0.228 ns on the same
extraction, which is the router's. The sign-off extracts the layout again
with its own script. The hand-off figures are therefore the more pessimistic
ones at that corner.

``make handoff-check-bad`` failed all five damaged views: a timing view and a
netlist with a pin renamed, an abstract without that pin, parasitics cut
after 10,000 of 22,306 nets (12,303 loaded nets without parasitics), and
constraints without the clock (7,489 unconstrained endpoints).

IR drop fed at the edges
------------------------

``make ir-edge-feed`` now holds each supply's drop to the level's 1.5% in
build/ir_edge/LEVEL.ir_drop.txt. The figures equal those of run 8.

==========  =====  ==========  ============  ==================================
Level       Net    Drop        Feed points   Worst at
==========  =====  ==========  ============  ==================================
meq_stream  VDD    0.1011%     71            u_tap_bank.u_macro
meq_stream  VSS    0.1038%     71            u_tap_bank.u_macro
meq_top     VDD    0.3442%     123           u_align/u_align1.u_macro
meq_top     VSS    0.3521%     123           u_align/u_align1.u_macro
==========  =====  ==========  ============  ==================================

``make signoff LEVEL=meq_stream`` gave SIGNOFF PASS (29 checks passed, 5 not
applicable) in about 9 minutes at ``-j 4``, then the edge-fed run above and
``make ir-edge-bad``, in which all six damaged reports failed, among them a
drop of 1.6% against the 1.5% share.

Not run
-------

``make signoff LEVEL=meq_top``: the top's full sign-off was not run on these
layouts again, and its edge-fed run was made with ``make ir-edge-feed``
alone. The hand-off GDS of the top was not read by DRC or LVS. It is the
top's GDS with the top-level pin shapes also on their drawing layers.
