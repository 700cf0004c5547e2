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

Timing view against the flat layout
-----------------------------------

``make handoff-compare`` (commit 8398279, 1 min 26 s) timed the boundary
paths of ``meq_top`` at ss and ff on the layout of sign-off run 10, rebuilt at that commit. The flat
timing check and ``make handoff-check`` read the figures of run 10 on it
(flat ss setup 0.347 and hold 0.377 ns, ff setup 3.540 and hold 0.084 ns).
Each port group of constraints/meq_top.func.sdc was timed flat, on both
levels' netlists with the parasitics of the flat timing check, and in a
harness that holds ``meq_top`` as one cell of its timing view. Slacks are in
ns, and the difference is the view's slack less the flat one.

======  ========================  ==========  ==========  ======  =========  =========  ======
Corner  Group                     Setup flat  Setup view  Diff.   Hold flat  Hold view  Diff.
======  ========================  ==========  ==========  ======  =========  =========  ======
ss      lane 0 receive inputs     7.597       7.598       +0.000  1.427      1.427      -0.000
ss      lane 1 receive inputs     6.641       6.644       +0.003  1.176      1.170      -0.006
ss      lane 2 receive inputs     8.264       8.263       -0.001  1.175      1.181      +0.005
ss      transmit outputs          2.035       2.018       -0.017  1.138      1.151      +0.013
ss      samples                   2.910       2.923       +0.012  0.377      0.367      -0.011
ss      soft output               2.372       2.354       -0.018  1.275      1.288      +0.013
ss      AXI4-Lite                 5.755       5.748       -0.007  0.576      0.573      -0.002
ss      resets                    1.304       4.278       +2.974  none       none
ss      test pins                 2.113       2.119       +0.006  0.507      0.492      -0.015
ff      lane 0 receive inputs     8.193       8.193       -0.000  1.707      1.706      -0.001
ff      lane 1 receive inputs     7.853       7.853       +0.000  1.625      1.623      -0.001
ff      lane 2 receive inputs     8.412       8.412       -0.000  1.620      1.620      +0.000
ff      transmit outputs          3.794       3.789       -0.005  0.343      0.346      +0.003
ff      samples                   4.413       4.416       +0.003  0.084      0.081      -0.003
ff      soft output               3.820       3.815       -0.006  0.354      0.357      +0.004
ff      AXI4-Lite                 8.496       8.495       -0.001  0.115      0.115      -0.000
ff      resets                    3.716       4.771       +1.055  none       none
ff      test pins                 6.234       6.239       +0.005  0.133      0.130      -0.003
======  ========================  ==========  ==========  ======  =========  =========  ======

Apart from the resets, the largest difference is -0.018 ns, in the setup of
the soft output at ss (flat 2.372 ns from ``u_combiner/soft_q[6]`` to
``soft_q[6]``, view 2.354 ns). The view's tables are interpolated in slew and
load, and the harness has ideal wires from its ports to the view's pins. The
bound of 0.05 ns, the hold uncertainty, covers those, and is 2.8 times the
largest difference seen.

The largest difference of all is +2.974 ns, in the resets' setup at ss. Each
reset port is bounded at 5 ns with ``-ignore_clock_latency``. The flat timing
leaves out the capture register's clock insertion (the worst path ends at
``u_regs/u_bridge.u_core_clear.stage1``, whose clock arrives at 3.245 to
3.587 ns), while the view's setup arc already contains it, so the harness
reads the bound that much looser. The resets are therefore held only to lie
between -0.05 ns and the core_clk insertion target of 4.5 ns. At ff the flat
worst reset path ends at the test-mode input of a partition's reset bypass
multiplexer (``_1016_/A1``), where the path stops because ``test_mode`` is
held at 0, so that row does not measure a register.

Neither the view nor its hand-off SDC can name the register that the budgets
count from. The harness reads the constraints as they are, writes them back
from the timer, and shifts each delay that counts from the view's own clock
pin by the clock arrival of the flat design's reference register, the late
one for max and the early one for min delays.

========  ======  ==================================================  =============
Clock     Corner  Reference register in the flat design               Early / late
========  ======  ==================================================  =============
core_clk  ss      ``g_stream[0].u_stream/u_filter/part_im[0][11]``    3.001 / 3.317
core_clk  ff      ``g_stream[0].u_stream/u_update/ctx_hist[2][236]``  1.072 / 1.185
ctl_clk   ss      ``u_regs/drop_clear_strobe[2]``                     3.249 / 3.591
ctl_clk   ff      ``u_regs/req_addr[0]``                              1.154 / 1.275
========  ======  ==================================================  =============

The view's arcs carry no on-chip variation. The harness derates them by the
constraints' 5% as it would any cell, and with that derate turned off on the
view the outputs' differences grew to +0.22 to +0.35 ns.

The top's own hand-off SDC counts core_clk budgets from
``g_framer[0].u_framer/tx_data[11]``, because the top's mean leaves out the
partitions' registers. That register's clock arrives at 3.229 / 3.569 ns at
ss in the flat design, 0.23 to 0.25 ns after the flat reference.

``make handoff-compare-bad`` failed on all six damaged inputs: a view without
the ``soft_valid`` pin, a sample budget of 4.6 instead of 4.0 ns in the
harness (samples' setup -0.588 ns apart), a harness report without the
AXI4-Lite group, a slack that does not parse, a report without its last line
and a comparison without the ff corner.

Not checked: the annotation of the flat parasitics inside the comparison,
which the flat timing check makes on the same files, and the typical view,
which has no flat counterpart. The flat min-rule parasitics are extracted
again on every run, which costs a few seconds.

Pin order read from a committed file
------------------------------------

The top's pin order (flow/meq_top/pin_order.cfg) was an output of the
floorplan, written from the synthesized port list. It is now committed and
read by the floorplan, by edge and group, with bus ranges. The floorplan at
commit 8398279 wrote a pins.tcl byte for byte equal to the one of commit
c7a5b29, at both levels, and the same macros.tcl and floorplan.mk. A floorplan
run whose outline, pins and macro places come out unchanged now keeps the
flow's stages, so ``make final-all`` after the change ran no layout stage
(only the flow's GDS merge, which runs on every call). ``make
check-floorplan`` passed at both levels (4,655 and 4,131 checks), and ``make
pin-order-bad`` failed all five damaged copies: a port missing, a port listed
twice, a bit that no port has, an edge that the floorplan does not place and
the north groups out of order.

Resets out of the comparison, and the hand-off reference offset
---------------------------------------------------------------

The comparison held the reset rows to an allowance of 4.5 ns, the core_clk
insertion target, instead of 0.05 ns. A timing view counts each reset pin
from the clock pin with each register's insertion inside its arcs, while the
flat top bounds the pin at 5 ns from the pin without insertion, so no bound on
their difference measures the view. The reset rows have left the comparison,
and the allowance and its option are gone. Every other group is held to
0.05 ns at ss and ff as before. The resets are still timed, and the report
says that they were not compared and why, with their slacks:

.. code-block:: text

   resets not compared: a timing view counts each reset pin from the clock pin with each register's insertion inside its arcs, while the flat top bounds the pin at 5 ns from the pin without insertion, so the two cannot agree. The modem top times no reset pin against a clock, and the block's own sign-off closes the 5 ns bound.
     slow: reset setup slack, not compared: flat 1.521 ns, view 4.609 ns
     fast: reset setup slack, not compared: flat 3.762 ns, view 4.904 ns
   PASS handoff-compare: 8 groups at 2 corners within 0.05 ns, resets not compared

The top's three timing views now carry a note beside each reset pin, and its
functional SDC one beside the reset bound, that the modem top times no reset
pin against a clock and that the block's own sign-off closes the 5 ns bound.
scripts/handoff_notes.py writes them after the timer and fails where a reset
pin or the bound is not found exactly once. Apart from the notes, the
rewritten views of the top (timing views, abstract and both SDC files) are
those of release run 1.2 line for line.

``make handoff handoff-check handoff-compare handoff-compare-bad`` ran on the
layout of release run 1.2 (commit dc167ab, DEF sha256 603b72b4 for the
partition and 66edf991 for the top) in 1 min 58 s at three threads, and again
in 1 min 57 s with no view to write. The views were read back and timed at
every corner (top setup 1.520 ns and hold 0.378 ns at ss), and the comparison
passed. The table gives the largest difference of each group and corner, setup
or hold, in ns, before the change (commit cabed57) and after it.

======================  =========  ============  =========  ============
Group                   ss before  ss after      ff before  ff after
======================  =========  ============  =========  ============
lane 0 receive inputs   +0.006     +0.006        +0.002     +0.002
lane 1 receive inputs   -0.004     -0.004        -0.001     -0.001
lane 2 receive inputs   +0.002     +0.002        +0.000     +0.000
transmit outputs        -0.007     -0.007        +0.001     +0.001
samples                 -0.016     -0.016        +0.001     +0.001
soft output             -0.004     -0.004        -0.002     -0.002
AXI4-Lite               -0.003     -0.003        -0.001     -0.001
resets                  +3.088     not compared  +1.142     not compared
test pins               -0.007     -0.007        +0.004     +0.004
======================  =========  ============  =========  ============

The flat session now also reads the clock arrival, in the flat design, at the
register that the top's hand-off SDC counts its budgets from, and the report
gives its offset from the flat reference register and from the flat mean
arrival. The hand-off SDC is written on the top's own layout with the
partitions as cells of their views, so its mean leaves out the partitions'
registers. The offset is measured and not bounded.

========  ======  ======================================  ===================  =========
Clock     Corner  Hand-off SDC register                   From flat reference  From mean
                                                          (early / late, ns)   (ns)
========  ======  ======================================  ===================  =========
core_clk  ss      ``u_regressor/err_tag[10]$_DFF_P_``     +0.103 / +0.114      +0.014
core_clk  ff      ``u_regressor/err_tag[10]$_DFF_P_``     +0.016 / +0.018      +0.011
ctl_clk   ss      ``u_regs/s_axi_rdata[23]$_DFFE_PN0P_``  +0.004 / +0.004      0.000
ctl_clk   ff      ``u_regs/s_axi_rdata[23]$_DFFE_PN0P_``  -0.004 / -0.004      -0.006
========  ======  ======================================  ===================  =========

The two columns differ at ss because the flat reference register is not at
the mean there. The flat timing check and the comparison's flat session both
read the constraints before the parasitics, so the register chosen is the one
nearest the mean without wire delays. A probe that read the constraints in the
same way and then the parasitics found a mean of 2.062 ns before the
parasitics and 3.279 ns after, with the chosen register
(``g_stream[3].u_stream/u_update/g_tap[13].value_i[0]``) at 3.184 ns midway
between its early and late arrival, 0.095 ns early. The register nearest the
mean with the parasitics would be
``g_stream[2].u_stream/u_filter/operand[211]`` (3.279 ns). The other three
references lie within 0.006 ns of their means. The comparison is not affected,
since the harness adds the arrival of the same register that the flat session
counts from, but the flat port budgets of core_clk at ss count from about
0.1 ns before the mean arrival. The order of reading is unchanged, and the
weakness is listed in the integration notes. In release 1.0 the top's
hand-off register arrived about 0.25 ns after the flat reference at ss.

``make handoff-compare-bad`` failed on all eight bad inputs. The two new ones
are a hand-off SDC whose core_clk budgets count from ``u_missing/CLK``
(``FAIL handoff-compare flat slow: u_missing/CLK of
build/handoff/compare/bad/no_reference.sdc names no single pin of the flat
design``) and a flat report without the arrival of the hand-off register (no
arrival of the hand-off SDC's core_clk reference). No bad input had relied on
the reset allowance. The one that leaves out the fast corner now runs without
the option.

Not checked: the notes are comments that no tool reads, and no modem top was
timed with the reset pins' arcs set false. The offset was read only in the
flat design, not in the top's own timing on the partitions' views, where the
hand-off SDC chose its register.
