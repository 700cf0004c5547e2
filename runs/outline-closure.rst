Closure on the split outline
============================

The split arrangement of runs/floorplan-attempts.rst was taken through the
whole flow at both levels: the partition at 547.4 x 1,142.4 um, the top at
2,894.3 x 1,827.8 um. The RTL is the frozen one of commit 4d2b9fb. Three
changes came in on the way, each at its cause: a timing ECO stage between
detailed routing and the final stage, the router's repair on routed parasitics
moved to a hook of its own, and the mcon probe run as a step before detailed
routing. Runs 9 and 10 are the sign-off runs on this layout.

Violations by class
-------------------

Each row gives the figure before the fix that it names and after it. Before
is the first routed layout of the split arrangement (commit 6867d52, no ECO
stage), after is sign-off run 10.

==========================  ===========================  ===========================  ==============================
Class                       Before                       After                        Fix
==========================  ===========================  ===========================  ==============================
setup, ss (top)             +1.78 ns placed, +0.92 ns    +1.327 ns (sign-off)         none needed; the split top has
                            after global route                                        shorter paths to its SRAMs than
                                                                                      the first pass (+0.916 ns)
setup, ss (partition)       +0.474 ns placed             +0.486 ns (sign-off)         none needed
hold (flat design)          -0.124 ns (ss), -0.069 ns    +0.377 ns (ss), +0.084 ns    the repair on routed
                            (ff) on placement            (ff) on extracted            parasitics after detailed
                            parasitics at global route   parasitics; sign-off         routing; hold buffers take
                            (input ports and scan        +0.107 ns (top), +0.135 ns   1.476% and 0.285% of cell
                            inputs)                      (partition)                  area
slew and capacitance        0 and 0 (ECO's extraction)   0 and 0; sign-off            none needed
                                                         electrical 19 of 19
recovery and removal        timed with the slack         sign-off slack 42 of 42      none needed
ctl_clk against core_clk    0.315 ns at ss (own check,   0.116 ns at ss, 0.053 ns     ECO stage: one ctl_clk trunk
at the crossings            over the 0.3 ns rule)        at ff (own check)            buffer resized on extracted
                                                                                      parasitics
router violations (top)     10,064 after the first       0                            the router's own passes
                            detailed-route pass
antennas (top)              1 net in the flow's own      1 in the flow's check;       none; see below
                            check                        sign-off antenna passes
DRC (sign-off)              not run                      3 of 3 at each level         none needed
static IR drop, edge-fed    not run                      0.104% (partition),          none needed
                                                         0.351% (top)
==========================  ===========================  ===========================  ==============================

The ctl_clk tree is pre-balanced after the clock tree on placement
estimates (flow/meq_top/clock_balance.tcl), which came out 0.31 ns early
once the routed top was extracted. The ECO stage (flow/common/eco.tcl)
measures the 242 crossing register pairs on the kit's maximum rules at ss and
minimum rules at ff and resizes single-load buffers of the ctl_clk trunk until
the worst difference is within 0.15 ns. Its report on the released top:

::

  core_clk minus ctl_clk clock arrival at 242 crossing register pairs (ns), aim 0.150
  corner     before                 after
  slow       0.092 to 0.317         -0.117 to 0.108
  fast       0.043 to 0.119         -0.032 to 0.044
  changes:
    resized ctl_clk_delay5205 from sky130_fd_sc_hd__clkbuf_2 to sky130_fd_sc_hd__clkdlybuf4s18_1
  cells new or resized 1, removed 0; nets routed again 2
  router violations 0; antenna violations 1 before, 1 after

Global routing of the released top ended 15,321 tracks over the adjusted
capacity and 2 over the real tracks (one gcell edge each way, from
``scripts/real_overflow.tcl``); the partition's ended 417 over the adjusted
capacity. Detailed routing of both ended with no violation.

The one antenna net of the flow's own check is ``part_tap_wdata[62]`` into
partition 1's ``tap_wdata[30]``: 403.95 against 400 in met2 side area,
against the 0.06 um2 gate area that the partition's abstract gives every
input. Its met2 runs in the channel beside the partition, where no row is
near for a diode, and the repair's three rounds moved it without clearing it.
The sign-off's antenna check of the merged layout passes it, so it was left.

Sign-off
--------

Run 9 (commit 46d7683 and the records after it) and run 10 (commit
e9dcb57, with ``--record``) ran on the same layouts; run 9 failed only the
record of figures, which the new outline had moved, and at the top the check
of levels, which read the partition's failed run 9.

========================  ===================  ===================
Figure (run 10)           meq_stream           meq_top
========================  ===================  ===================
verdict                   SIGNOFF PASS         SIGNOFF OPEN (only
                                               the die-area goal)
setup / hold slack        +0.486 / +0.135 ns   +1.327 / +0.107 ns
die                       547.4 x 1,142.4 um   2,894.3 x 1,827.8 um
cell area                 234,570 um2          188,260 um2
signal wire               939,680 um           1,995,800 um
power (tt, workload)      46.4 mW              276.3 mW, all levels
========================  ===================  ===================

The own checks of the routed levels (``make layout-checks``) on the same
layouts:

=========================================  ===================  ===================
Check                                      Limit                Measured
=========================================  ===================  ===================
core_clk skew / insertion, all sinks, ss   0.6 / 4.5 ns         0.572 / 3.713 ns
rx_clk0, 1, 2 skew / insertion, ss         0.5 / 3.5 ns         0.061 / 1.168,
                                                                0.073 / 1.321,
                                                                0.080 / 1.444 ns
ctl_clk against core_clk, crossings        0.3 ns               0.116 ns (ss),
                                                                0.053 ns (ff)
flat timing, ss setup / hold               0 ns                 +0.347 / +0.377 ns
flat timing, ff setup / hold               0 ns                 +3.540 / +0.084 ns
Gray buses, launch to first stage / skew   5.0 / 1.0 ns         0.942 / 0.060 ns (ss)
hold buffers, top / partition              under 2%             1.476% / 0.285%
utilization of the core less SRAMs         55% (outline rule)   34.4% starting,
                                                                37.7% placed
=========================================  ===================  ===================

Weaknesses
----------

- The core_clk skew over all sinks is 0.572 ns against 0.6 ns, 0.19 ns more
  than on the first-pass layout. The latest sinks are in the top's north band
  (lane 1's deframer at 3.713 ns) and the earliest inside partition 1 (3.141
  ns). Nothing balances the partitions' internal insertion against the top's
  far sinks beyond the tree builder's own skew bound.
- The global router dropped the double-spacing rule of 80 clock nets in the
  middle band to fit them (33 in the first pass).
- The ECO stage balances in one round and judges its aim on its own
  extraction; the own check then measured 0.116 ns on a fresh one.
- Paths through an SRAM still rest on typical-only views with a 10% derate.

Hand-off views and IR drop
--------------------------

The hand-off views were written again from this layout (``make handoff``,
``make handoff-check``, commit 310a3c7). Every view of both levels loads and
agrees on its pins, and each level timed on its own views reads, setup / hold
in ns:

==========  ================  ================  ================
Level       slow              typical           fast
==========  ================  ================  ================
meq_stream  0.347 / 0.374     3.457 / 0.274     3.669 / 0.150
meq_top     1.304 / 0.394     2.987 / 0.182     3.540 / 0.103
==========  ================  ================  ================

The edge-fed IR drop of run 10 (``make signoff``) read 0.1035% (VSS) in the
partition and 0.3511% (VDD) at the top, against 1.5% each.

Not run
-------

DRC and LVS of the hand-off GDS apart from the sign-off's own; timing with
SRAM views other than typical; a second balance round of the ECO stage.
