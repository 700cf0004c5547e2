First full pass: routing, GDS and sign-off of both levels
=========================================================

Both levels were taken from placement through the clock trees, global and
detailed routing, antenna repair, fill and GDS at full size (TAPS 18), and
the sign-off command ran in full on each, first on ``meq_stream`` and then on
``meq_top`` with the routed partition's views and GDS. The flow and its hooks
are described in doc/spec.rst (Floorplan, Clock trees); the stages and their
order are those of ``make final-all``.

Routing
-------

=======  ==========  ==========  ============================================
Commit   Level       Stage       Result
=======  ==========  ==========  ============================================
18da4ce  meq_stream  global      failed before the change of this commit: 250
                     route       nets had to cross the 165 tracks of the
                                 column east of the tap bank; with the tap bank
                                 24 um over the core edge and soft blockages
                                 under it and in the column, it routes with
                                 no violation
18da4ce  meq_top     global      99,000 tracks over the adjusted capacity,
                     route       most in the middle band and in the channels
                                 beside the history stack
10fd7b2  meq_top     global      12,300 over the adjusted capacity, none over
                     route       the real one (middle band 120 to 170 um,
                                 upper history SRAM mirrored, channels
                                 reshaped); detailed routing ends with no
                                 violation
4890ff2  meq_stream  detailed    0 violations, 958,584 um of signal wire
                     route
4890ff2  meq_top     detailed    0 violations, 2,092,065 um of signal wire;
                     route       global route 11,222 tracks over the adjusted
                                 capacity (24% of it used), none over the
                                 real one
daf8d3a  meq_stream  detailed    0 violations, 958,584 um of signal wire, as
                     route       in run 4
daf8d3a  meq_top     detailed    0 violations, 2,111,958 um of signal wire;
                     route       global route 11,882 tracks over the adjusted
                                 capacity, none over the real one
324410f  meq_stream  detailed    0 violations, 964,947 um of signal wire
                     route
324410f  meq_top     detailed    0 violations, 2,104,163 um of signal wire;
                     route       global route 11,176 tracks over the adjusted
                                 capacity, none over the real one
=======  ==========  ==========  ============================================

Sign-off runs
-------------

=====  ========  ==========  ===================================================
Run    Commit    Level       Verdict and misses
=====  ========  ==========  ===================================================
1      d887153   meq_stream  SIGNOFF PASS (setup 0.061 ns, hold 0.143 ns)
1      d887153   meq_top     SIGNOFF FAIL, 24 checks passed; failed structure
                             (8 lockup latches not listed), crossings (1,187
                             crossings without an entry), antenna (one net into
                             a partition at 738 times its gate area on met3,
                             which the partition's abstract hid), slack (shift
                             hold -2.1 ns on 63 lane crossing registers),
                             electrical (23 pins over the slew limit behind
                             antenna diodes) and sdc; the reports of runs 1
                             and 2 were not kept, and their causes are those
                             that the commits after them name
2      1607611   meq_top     SIGNOFF FAIL, only electrical: repeaters from
                             antenna repair with up to 3.4 ns of slew
(3)    48ca3c6   both        ``--only electrical,antenna,slack``: passed
                             (one repeater at 1.646 ns of slew, seen only with
                             the maximum extraction rules, repaired after
                             detailed routing)
4      4890ff2   meq_stream  SIGNOFF PASS, 28 checks passed, 6 not applicable
4      4890ff2   meq_top     SIGNOFF PASS, 30 checks passed, 4 not applicable
5      daf8d3a   meq_stream  SIGNOFF PASS, 28 checks passed, 6 not applicable
5      daf8d3a   meq_top     SIGNOFF PASS, 30 checks passed, 4 not applicable
6      6de41e8   meq_top     SIGNOFF FAIL, 29 checks passed; electrical: the
                             ports rx_data2[10] and rx_data2[12] met a flop's
                             D pin with no buffer between, since setup repair
                             after the tree had removed their input buffers
7      5a72b80   meq_stream  SIGNOFF PASS, 28 checks passed, 6 not applicable
7      5a72b80   meq_top     SIGNOFF FAIL, 29 checks passed; drc: four markers of
                             ct.1_b (mcon longer than 0.17 um) at the set pins
                             of two sdfstp_1 flops, where the router's via cut
                             merged with an mcon of the cell's layout that its
                             LEF leaves out
8      324410f   meq_stream  SIGNOFF PASS, 28 checks passed, 6 not applicable
8      324410f   meq_top     SIGNOFF PASS, 30 checks passed, 4 not applicable
=====  ========  ==========  ===================================================

Run 8 is the pass on record. Between runs 4 and 5 only the supply grid
changed: the partition's met5 straps run out to its outline, and the top's
join them to the core's edges (see IR drop below). For run 6 the
partition's slow and fast timing views were written on parasitics extracted
with the kit's maximum and minimum rules, in place of the flow's one nominal
extraction, and the top was built again on them. For run 7 every buffer on a
signal port's net is kept through timing repair, at both levels. For run 8
the router keeps its cuts clear of the mcons that the layouts of the sdfstp
and sdfrtp cells hold inside a pin's li1 shape and their LEFs leave out
(keep-outs laid before detailed routing and removed after it). Run 4's top
differed from run 3's by one more clock buffer ahead of ctl_clk's root (see
Clock trees below). Run 8's figures are in runs/signoff.csv, written by the
sign-off command, and short excerpts of both reports in runs/signoff/
(written by scripts/signoff_excerpt.py).

==============================  ================  ================
Figure (run 8)                  meq_stream        meq_top
==============================  ================  ================
setup slack, worst mode/corner  0.399 ns          0.916 ns
hold slack, worst mode/corner   0.133 ns          0.109 ns
power (tt, workload)            47.1 mW           280.0 mW, all
                                                  levels
static IR drop (every met5      0.077%            0.055%
strap fed)
standard-cell area              234,638 um2       189,692 um2
router and DRC violations       0 and 0           0 and 0
mutants caught (all, control)   96.7%, 85%        90%, 90%
line and branch coverage        100%, 99.2%       98.5%, 97.9%
==============================  ================  ================

Timing of paths through an SRAM rests on the SRAMs' typical-only views with
a 10% derate, so those paths are estimates. The partition's own sign-off
sees its ports through the budgets of its configuration; the top reads the
partition only through its Liberty views, and the flat check below reads
both netlists together.

Own checks on the routed levels
-------------------------------

``make layout-checks`` on the run-8 layouts, each level's final database
extracted again with the kit's maximum rules (ss) and minimum rules (ff), with
the figures of runs 4 and 5 where they show a spread:

========================  ====================================================
Check                     Result
========================  ====================================================
clock trees (ss)          core_clk skew 0.380 ns, insertion 3.874 ns (limits
                          0.6 and 4.5; runs 4 and 5: 0.338 and 0.484 ns of
                          skew); rx_clk0 to 2 skew at most 0.030 ns,
                          insertion at most 1.228 ns (0.5 and 3.5); ctl/core
                          crossings differ by 0.022 to 0.250 ns at ss and
                          0.052 to 0.143 ns at ff (0.3; runs 4 and 5: at most
                          0.122 and 0.261 ns)
flat timing               ss setup 0.228 ns, hold 0.470 ns; ff setup
                          3.153 ns, hold 0.091 ns; 672 drivers without
                          parasitics, none of them with a load
Gray buses                launch to first stage at most 0.938 ns (ss), bit
                          skew at most 0.104 ns (limits 5.0 and 1.0)
hold buffers              0.354% (meq_stream) and 1.278% (meq_top) of
                          standard-cell area (limit 2%)
utilization               meq_stream 57.2%, meq_top's own logic 11.5%, all
                          levels with the SRAMs over the top's core 56.7%
========================  ====================================================

In runs 4 and 5 the flat setup slack was 0.041 ns, on the partition's filter
path from a tap operand to the product register read with the maximum
extraction rules, where the partition's own sign-off read 0.119 ns. In runs 7 and 8
the partition's sign-off reads 0.399 ns and the flat check 0.228 ns. The
layouts of runs 7 and 8 differ only in detailed routing, and their own
checks differ by at most 0.010 ns.

Clock trees
-----------

The first version of the clock balance added buffers ahead of ctl_clk's root
until its mean arrival, on placement estimates, was within 0.15 ns of
core_clk's. On the routed top extracted with the maximum rules, core_clk
arrived 0.17 ns later against ctl_clk than the estimate said, and the
ctl/core crossings differed by 0.18 to 0.34 ns at ss, over the 0.3 ns of the
specification. The balance now adds buffers until ctl_clk is no earlier than
core_clk on the estimate (16 buffers instead of 15 at run 4), and the
crossings differed by at most 0.122 ns. In run 5 the top was placed anew
with the changed grid; the balance stopped at 13 buffers, 0.014 ns after
core_clk on the estimate, and the extracted crossings differ by up to
0.261 ns at ss: the estimate's offset against extraction, 0.17 to 0.19 ns,
is not corrected for, and leaves 0.04 ns of the 0.3 ns. In run 8 the
balance stopped at 13 buffers and the crossings differ by up to 0.250 ns.

IR drop with the supplies fed at the edges
------------------------------------------

The sign-off command feeds each supply over its block pins, which at both
levels are every met5 strap. The architecture feeds the top's met5 straps
where the modem top's grid meets them, at the core's east and west edges,
and the partition's straps where the top's straps meet its edges. ``make
ir-edge-feed LEVEL=...`` runs the sign-off's power and IR-drop checks on a
copy of the level's configuration with feed points only at those strap ends
(written by scripts/power_sources.py):

========  ==========  =========================  ================================
Commit    Level       Drop (limit 1.5%)          Note
========  ==========  =========================  ================================
4890ff2   meq_stream  VDD 0.052%, VSS 0.056%     86 and 85 feed points
4890ff2   meq_top     VDD 2.38%, VSS 6.26%, at   95 and 52 feed points; failed
                      g_stream[0]
daf8d3a   meq_stream  VDD 0.101%, VSS 0.104%,    71 and 71 feed points
                      at the tap bank
daf8d3a   meq_top     VDD 0.344%, VSS 0.352%,    123 and 123 feed points, 278.9
                      at u_align/u_align1        mW over all levels
324410f   meq_stream  VDD 0.101%, VSS 0.104%,    71 and 71 feed points
                      at the tap bank
324410f   meq_top     VDD 0.344%, VSS 0.352%,    123 and 123 feed points, 280.0
                      at u_align/u_align1        mW over all levels
========  ==========  =========================  ================================

At commit 4890ff2 the partition's met5 straps ended 13.8 um inside its
outline. In the partitions' rows no strap of the top reached the core's west
edge, since g_stream[0]'s straps began 16.6 um inside it and the bridges that
join the top's straps to a partition's reach 12 um, and the VSS straps of
those rows did not reach the east edge either. The partition's straps now
run out to its outline, and where a partition lies within 12 um of the
core's edge its straps are run out to that edge. The check reads a
partition's supply pins, which are its full-length straps, as the path of
the current along each row. The run on the top needs the partition's full
run in build/signoff/meq_stream, since it counts each partition with that
run's power: started while the partition's run was emptying that folder, it
counted the partitions with no power (91.4 mW in all) and was discarded.

Weaknesses
----------

* The outline is 5.90 mm2 against about 4.3 mm2 in the requirements, and
  the partitions' scan chains are 27% longer than the top's. The outline is
  5.29 mm2 since (runs/floorplan-attempts.rst), still open against the
  die-area goal; the chains of each level are within one flop since, which
  is what the plan now asks.
* Paths through an SRAM are timed on the SRAMs' typical-only views with a
  10% derate.
* The ctl_clk balance is judged on placement estimates; the worst crossing
  is 0.250 ns in run 8 (0.261 ns in run 5) against the 0.3 ns of the
  specification. An ECO stage now balances it on extracted parasitics
  (runs/eco-clock-balance.rst, runs/outline-closure.rst: 0.116 ns).
* The flat timing netlists left out the antenna diodes, which the flow
  writes as physical cells, so their pin capacitance was missing there. The
  check now reads netlists with the diodes (Antenna diodes in the flat
  timing and the mcon probe in the flow, "Antenna diodes in the flat
  timing").
* The hold-buffer count takes the cells whose names the hold repair gives
  (``hold`` and a number); buffers that other repairs put on hold paths are
  listed beside it for comparison, not counted.
* The two-state scan shift uses the project's own flop models; the four-state
  run uses the kit's.
* The TAPS runs write no tap during adaptation; a write that meets a pass is
  tested only in the stream unit bench. The lane reset's release edge is
  swept only on lane 1. Both are in the top-level testbench since
  (``test=overlap``, and ``test=sweep`` over all three lanes and the core
  reset; runs/bench-integration.rst).
* The top's equivalence proof took unknown RTL values as don't-care. They
  came from the arbiter's index casts, fixed since, and both levels now
  prove with them free (Mutants and equivalence, "Unknown RTL values at
  the top").
* Mutants that survive the sign-off's draw and are not reachable at the pins
  are listed in runs/mutants-and-equivalence.rst.
* The router's mcon keep-outs are a table of the two cell families that
  scripts/hidden_mcons.py finds with an unlisted mcon inside a pin's li1
  shape (sdfrtp reset, sdfstp set). The probe now runs before detailed
  routing and stops the flow on a cell in use whose hidden mcon the table
  leaves out (Antenna diodes in the flat timing and the mcon probe in the
  flow, "The mcon probe before detailed routing"). It does not look at
  macros or at mcons outside the pins' li1 shapes.
* The IR-drop run fed at the edges is run by hand after the full sign-off,
  not in CI. ``make signoff`` runs it after the full sign-off since and holds
  each supply to 1.5%; it is still not in CI.

Not run
-------

DRC density (the sign-off's deck does not check it); timing with SRAM views
other than typical. The equivalence of the routed netlists was not run in
this pass and has been proved since (Mutants and equivalence,
"Equivalence").
