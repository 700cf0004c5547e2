Clock nets without the tree's spacing rule
==========================================

The clock-rule check (``make clock-rules``, scripts/clock_rule.py) now judges
every clock net of both levels, not only the nets that carry the tree's
double-spacing rule. A clock net is a net on a way from a clock root through
buffers, inverters and clock gates to a clock pin, or a net that the DEF marks
``USE CLOCK``. The roots are found by walking back from every register, latch
and clock-gate clock pin, and the nets are then followed forward from them,
so that nets into SRAMs and partitions are reached as well. Cells are told
apart by the pin directions and uses in their LEFs: a cell with one signal
input and one output is a buffer or inverter, a cell with a clock input and
a ``GCLK`` output is a clock gate, and any other clock input is a register or
latch clock pin. Every macro pin ends the trace.

Every clock net must carry the rule, with one exemption, which the report
prints with its reason. A net whose loads are all register or latch clock
pins (antenna diodes aside) may go without it, because the tree builder never
gives its rule to the nets at registers and the specification asks it of the
trees' upper nets. A leaf net that also drives a buffer, an inverter, a clock
gate, an SRAM or a partition is judged. A clock that reaches any other pin
fails the check, because the trace cannot tell whether that cell's output is a
clock. The report gives the clock nets read and judged, the count by what
made them, and every failing net with its depth from its root and its loads.

Clock nets of release 1.3
-------------------------

The figures are from ``make clock-rules`` at commit 4cb4043 on the routed
DEFs of release 1.3 (commit 1c59579). At both levels every net marked
``USE CLOCK`` lies on the traced ways and every traced net is marked, so the
two definitions agree. The roots are the clock ports alone.

==========  ===========================  =====  =========  ============  =======
Level       Made by                      Nets   With rule  At registers  Failing
==========  ===========================  =====  =========  ============  =======
meq_stream  port net (core_clk)          1      1          0             0
meq_stream  tree builder (``clknet_``)   265    14         209           42
meq_stream  clock-gate outputs           57     3          0             54
meq_top     port nets (five clocks)      5      5          0             0
meq_top     tree builder (``clknet_``)   658    210        448           0
meq_top     clock-gate outputs           23     23         0             0
meq_top     ``ctl_clk_delay*``           10     10         0             0
meq_top     ``partition_clock_delay*``   4      4          0             0
==========  ===========================  =====  =========  ============  =======

The partition has 323 clock nets and the top 700. No net at either level was
made by the ECO stage, which only resized ``ctl_clk_delay4022`` and
``ctl_clk_delay4026`` at the top. One clock load at the top is a buffer whose
output is open (``antload3`` on ``clknet_6_3_0_core_clk``), and the report
lists it.

Finding
-------

The check fails the partition on 96 clock nets and passes the top::

  meq_stream: clock nets judged: 323, 18 with the rule, 209 exempt at registers, 96 without the rule; rule nets that are no clock net: 0
  meq_stream: clknet_5_0__f_core_clk has no rule (tree builder's nets (clknet_)): depth 5 from core_clk, drives 1 buffer or inverter
  meq_stream: clknet_leaf_11_core_clk has no rule (tree builder's nets (clknet_)): depth 6 from core_clk, drives 1 macro pin
  meq_top: clock nets judged: 700, 252 with the rule, 448 exempt at registers, 0 without the rule; rule nets that are no clock net: 0
    failed: meq_stream: 96 clock nets without the rule, not at registers

The nets that the top's clock balance inserts carry the rule, although the
balance script does not assign it. In a probe on the partition's tree
database (``4_1_cts.odb``), the router's ``insert_buffer`` gave the new net
the rule and the signal type of the net that it split, and a net split from
an unruled net stayed unruled. The top's balance buffers were inserted on
ruled nets (ctl_clk's port net and the nets into the partitions), so their
nets inherited the rule. The rule of an inserted net therefore depends on the
net it is inserted on and on that behaviour of the router. The probe is not
part of the project and was not repeated.

The partition's failing nets are the lower levels of its trees above the
registers. This fits the tree builder's default, which rules the upper half
of a tree's levels, and rules every level above the registers only where
blocks with clock-tree paths in their views cover over a quarter of the core.
The four partitions cover 47% of the top's core, and the partition's SRAM
views have no such paths, so the cause is inferred from the tree builder's
description and the counts, not read from its log. The failing nets are:

* 54 clock-gate outputs of the update unit (``u_update/_00002_`` to
  ``u_update/_00055_``, all but ``_00001_``), each driving a tree buffer,
* 22 nets of the gated trees behind the filter and update gates
  (``clknet_0_u_filter__00002_``, ``clknet_0_u_update__00001_``,
  ``clknet_0_u_update__00007_``, ``clknet_0_u_update__00009_``, four
  ``clknet_2_*_0_u_filter__00001_``, three ``clknet_2_*__f_u_filter__00002_``,
  four ``clknet_2_*__f_u_update__00001_`` and seven
  ``clknet_3_*__f_u_filter__00001_``),
* 11 nets of core_clk's own tree (``clknet_4_0_0`` to ``clknet_4_2_0`` and
  ``clknet_5_0__f`` to ``clknet_5_7__f``),
* 7 leaf nets into clock gates (``clknet_leaf_4_core_clk`` to
  ``clknet_leaf_10_core_clk``), and the two leaf nets into the tap bank's
  clock pins (``clknet_leaf_11_core_clk`` and ``clknet_leaf_12_core_clk``).

On a copy of the partition's DEF with every clock net ruled, these 96 nets
hold 12,059 um of wire, the 209 nets at registers 33,876 um and the 18 ruled
nets 3,277 um. At the top the same kinds of nets all carry the rule.

Bad inputs
----------

The release DEF of the partition now fails by itself, so the bad inputs of
``make clock-rules-bad`` are made from a copy with the rule added to every net
marked ``USE CLOCK`` that lacks it. The check passes on that copy, and also
when the rule is taken off one net at registers (``clknet_leaf_13_core_clk``).
The five new cases below passed the check of commit 1c59579 and fail this one.
The fourteen earlier cases and a cell LEF without pin directions fail too,
20 in all.

===============================  ==================================================
Copy                             Change and failing line
===============================  ==================================================
``inserted.def``                 a clkbuf_4 after the port, its output net marked
                                 as a clock without the rule:
                                 ``inserted_clock_delay has no rule``, depth 1 from
                                 core_clk
``inserted_signal.def``          the same net marked as a signal, with the same
                                 failing line
``root_rule_removed.def``        the rule taken off ``clknet_0_core_clk``: it has
                                 no rule and drives 4 buffers or inverters and 1
                                 clock gate
``gate_leaf_rule_removed.def``   the rule taken off ``clknet_leaf_4_core_clk``: it
                                 has no rule and drives 6 clock gates
``logic.def``                    ``clkbuf_1_0__f_core_clk`` made an and2: the clock
                                 reaches 1 pin that the trace cannot follow
===============================  ==================================================

Before and after
----------------

=====================================  ==========================  ==========================
Item                                   Check at 1c59579            Check at 4cb4043
=====================================  ==========================  ==========================
meq_stream verdict                     PASS                        FAIL, 96 clock nets
meq_top verdict                        PASS                        PASS
clock nets judged                      none (unruled tree nets     323 and 700
                                       listed, never failed)
bad inputs of ``clock-rules-bad``      14                          20
=====================================  ==========================  ==========================

Because ``make layout-checks`` includes this check, it fails on the release
layouts, and so do ``make signoff`` and CI, until the flow gives the rule to
the partition's lower tree nets. The routing-rule figures of the check (rules
dropped in global routing, single spacing away from pins) are unchanged.

On the release 1.4 layouts
--------------------------

The layout flow now gives the tree's rule to every clock net above the
registers and to every net a script makes, and its ECO stage routes again any
clock net that lost the rule (runs/clock-balance.rst). In release run 1.4
(commit b93a47c) the check passes at both levels::

  PASS clock-rules: meq_stream 131 rule nets, 0 dropped in global routing, 529 pin-access taper runs,
    8 taper runs away from pins, 0 nets lost in detailed routing (0 nets lost in all), taper 264.6 um,
    375 clock nets judged, 0 without the rule and 244 exempt at registers; meq_top 361 rule nets, ...

Weaknesses
----------

* The exemption of nets at registers rests on the specification's "upper
  nets" and on the tree builder's practice. If every clock net is to carry
  the rule, as the architecture's sentence reads, the exemption goes and 657
  nets at registers need it too.
* A cell is taken for a buffer or inverter by its count of pins, and for a
  clock gate by the kit's ``GCLK`` pin name. A kit with other names would need
  that name changed.
* Only the partition's DEF has bad inputs. The top's balance nets and its
  nets into macros are judged by the same code but not damaged in a test.
* The router's inheritance of the rule on an inserted net was seen in one
  probe, not in a committed run.
