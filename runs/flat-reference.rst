Flat reference after the parasitics
===================================

The port budgets of meq_top count from the mean clock arrival at its
registers, and the constraints name the register nearest that mean with
``-reference_pin``. The register is chosen while the constraints are read, on
the clock arrivals that the timer holds at that moment. The flat timing check
(``scripts/flat_probe.tcl``) and the flat session of the hand-off comparison
read the constraints before the parasitics, so both chose their registers on
arrivals without wire delays. With the parasitics, the core_clk register of
the flat check lay 0.091 ns before the mean at ss, and every flat budget of
the samples, transmit lanes, soft output and scan pins counted from that
earlier edge. The comparison's flat session, which runs in OpenSTA, chose the
same register and measured it 0.095 ns early, which is the figure that
release 1.3 listed.

Both scripts now read the parasitics first and the constraints after them.
The clocks are propagated right after the constraints as before. Nothing that
the flat check reads between the two depends on the constraints: the names of
the parasitics that the netlists lack and the drivers without parasitics are
counted on the netlists alone, and both counts are unchanged (no unmatched
name, 604 drivers without parasitics and none of them with loads). The flat
facts also name each clock's reference register, read back from the
constraints as the timer holds them, with its arrival and the mean arrival,
and the flat-timing check fails on a clock without them.

The other scripts that time a flat or routed design were read for the same
order:

- The global-route judge runs the same probe on estimated parasitics, so it
  changed with it. Its clock-tree and flat-timing checks were run once at
  5e2a870 on the release build's global-route databases and passed, with
  every reference register within 0.002 ns of its mean.
- The Gray-bus probe (``scripts/gray_bus.tcl``) times the top alone with the
  partitions as their timing views. Its figures are clock and pointer
  arrivals and the bounded crossing paths, none of which counts from a port
  budget. A copy with the order swapped gave the same facts at ss, line for
  line, so the probe is left as it is.
- ``scripts/handoff_timing.tcl`` reads the hand-off SDC, whose reference pins
  are written out as names, and ``flow/common/write_sdc.tcl``, which writes
  that SDC, already reads the parasitics first.
- The level probe reads no constraints, and the floorplan probe reads them
  before any tree is built, where the budgets count from the clock edge.
- The layout flow reads the constraints before the parasitics in two places:
  after the clock tree (``flow/common/post_cts.tcl``, placement estimates)
  and in the ECO stage (``flow/common/eco.tcl``), which extracts after the
  read. The repair in those stages therefore counts the port budgets from a
  register chosen without wire delays. Either change rebuilds both levels,
  so both are left for the rebuild of release 1.4.

The clock-tree check now also gives, at each corner, each partition copy's
mean core_clk register arrival (flops and latches) against the mean of the
top's own registers, each copy's spread, the spread of all registers and of
the top's, and the SRAM clock pins against the register mean. The same
figures come from a second pass of the probe, after every other fact, with
the constraints' derates removed, and are written as facts of their own.

Runs
----

Both runs used the routed layouts of release 1.3 (commit 1c59579) in the
release run's build folder, with its flat netlists and extracted parasitics.
``make flat-timing clock-tree`` ran at commit cfc85ec, which has the new
facts and the old order, and then at commit 5e2a870, which reads the
parasitics first, each with a ``LAYOUT_CHECK_DIR`` of its own and the flat
inputs passed by ``FLAT_TOP_NETLIST`` and the like. ``make handoff-compare``
ran at both commits. Apart from the new kinds of fact, the facts at cfc85ec
are those of the release run line for line. The two probes took about 15 s
together at four threads, against 13 s at the release's commit. The runs
changed no layout, so runs/runs.csv gets no row for them.

The flat check's lines at ss, before and after::

  ss_100C_1v60: core_clk port budgets count from g_stream[3].u_stream/u_update/g_tap[13].value_i[0]$_DFF_PN0_/CLK, clock arrival 3.036 / 3.355 ns (early / late), midway -0.091 ns from the mean arrival of 3.287 ns
  ss_100C_1v60: core_clk port budgets count from g_stream[0].u_stream/u_filter/window[331]$_DFF_PN0_/CLK, clock arrival 3.122 / 3.451 ns (early / late), midway -0.000 ns from the mean arrival of 3.287 ns

The flat figures follow, in ns. Every figure that is not a port path stays
the same. Where a port path sets the figure, the core_clk budgets at ss now
count from an edge 0.087 ns (early) and 0.096 ns (late) later, so the inputs'
hold and the outputs' setup gain that much and the inputs' setup and the
outputs' hold lose it. At ff the references moved by at most 0.005 ns. The
worst boundary setup path at ss runs from ``g_stream[2]``'s reset
synchronizer to a clock gate, and the other three boundary rows are scan
inputs.

===================================  ======  =================  =================
Figure                               Corner  Before (cfc85ec)   After (5e2a870)
===================================  ======  =================  =================
setup WNS / TNS                      ss      0.371 / 0.000      0.371 / 0.000
hold WNS / TNS                       ss      0.378 / 0.000      0.378 / 0.000
setup WNS / TNS                      ff      3.418 / 0.000      3.418 / 0.000
hold WNS / TNS                       ff      0.113 / 0.000      0.113 / 0.000
core_clk worst setup / hold          ss      0.371 / 0.522      0.371 / 0.533
ctl_clk worst setup / hold           ss      2.572 / 0.511      2.572 / 0.511
rx_clk0 worst setup / hold           ss      3.497 / 0.578      3.497 / 0.578
rx_clk1 worst setup / hold           ss      3.561 / 0.378      3.561 / 0.378
rx_clk2 worst setup / hold           ss      3.510 / 0.516      3.510 / 0.516
core_clk worst setup / hold          ff      3.418 / 0.131      3.418 / 0.131
ctl_clk worst setup / hold           ff      3.638 / 0.119      3.638 / 0.121
rx_clk0 worst setup / hold           ff      4.574 / 0.172      4.574 / 0.172
rx_clk1 worst setup / hold           ff      4.589 / 0.113      4.589 / 0.113
rx_clk2 worst setup / hold           ff      4.575 / 0.155      4.575 / 0.155
gating setup / hold, 251 gates       ss      1.338 / 1.644      1.338 / 1.644
gating setup / hold, 251 gates       ff      6.830 / 0.462      6.830 / 0.462
worst boundary setup                 ss      2.122              2.122
worst boundary hold                  ss      0.820              0.906
worst boundary setup                 ff      6.763              6.759
worst boundary hold                  ff      0.240              0.244
core_clk skew / insertion            ss      0.509 / 3.702      0.509 / 3.702
core_clk skew / insertion            ff      0.175 / 1.325      0.175 / 1.325
rx_clk0 to 2 skew                    ss      0.035, 0.035,      0.035, 0.035,
                                             0.080              0.080
rx_clk0 to 2 insertion               ss      1.137, 1.175,      1.137, 1.175,
                                             1.010              1.010
ctl/core crossings, core less ctl    ss      -0.140 to 0.119    -0.140 to 0.119
ctl/core crossings, core less ctl    ff      -0.024 to 0.097    -0.024 to 0.097
===================================  ======  =================  =================

The reference registers of the flat check, with each one's arrival midway
between early and late less the mean arrival of 3.287 ns (core_clk) and
3.337 ns (ctl_clk) at ss, and 1.196 ns and 1.183 ns at ff:

========  ======  ======================================================  ================================================
Clock     Corner  Before (cfc85ec)                                        After (5e2a870)
========  ======  ======================================================  ================================================
core_clk  ss      ``g_stream[3].u_stream/u_update/g_tap[13].value_i[0]``  ``g_stream[0].u_stream/u_filter/window[331]``,
                  -0.091                                                  0.000
core_clk  ff      ``g_stream[1].u_stream/u_update/g_ctx_hist[27]``        ``tap_rdata_b[73]``, 0.000
                  ``.word[0]``, -0.004
ctl_clk   ss      ``u_regs/ar_addr[12]``, -0.004                          ``u_regs/s_axi_rdata[23]``, 0.000
ctl_clk   ff      ``u_regs/ar_addr[12]``, -0.001                          ``u_regs/w_data[26]``, 0.000
========  ======  ======================================================  ================================================

The hand-off comparison moved in the same way. Its flat slacks of the port
groups changed by the shift of the reference, and the harness, which adds the
arrival of the flat reference, moved with them, so no difference between the
view and the flat top changed. The largest stays -0.016 ns (samples setup at
ss). The hand-off rows give the arrival at the hand-off SDC's register less
that at the flat reference, early and late.

======================================  ======  ==================  ==================
Figure                                  Corner  Before (cfc85ec)    After (5e2a870)
======================================  ======  ==================  ==================
flat core_clk reference less the mean   ss      -0.095              0.000
flat core_clk reference less the mean   ff      -0.006              0.000
flat ctl_clk reference less the mean    ss      -0.004              0.000
flat ctl_clk reference less the mean    ff      -0.001              0.000
hand-off core_clk register              ss      +0.103 / +0.114     +0.014 / +0.015
hand-off core_clk register              ff      +0.016 / +0.018     +0.011 / +0.012
hand-off ctl_clk register               ss      +0.004 / +0.004     0.000 / 0.000
hand-off ctl_clk register               ff      -0.004 / -0.004     -0.005 / -0.006
transmit setup / hold, flat             ss      2.559 / 1.101       2.658 / 1.011
samples setup / hold, flat              ss      3.341 / 0.511       3.241 / 0.601
soft output setup / hold, flat          ss      2.241 / 1.473       2.341 / 1.383
AXI4-Lite setup / hold, flat            ss      6.008 / 0.591       6.003 / 0.595
test pins setup / hold, flat            ss      2.224 / 0.814       2.324 / 0.903
transmit setup / hold, flat             ff      4.008 / 0.302       4.014 / 0.297
samples setup / hold, flat              ff      4.545 / 0.138       4.539 / 0.143
soft output setup / hold, flat          ff      3.740 / 0.417       3.747 / 0.411
AXI4-Lite setup / hold, flat            ff      8.548 / 0.120       8.546 / 0.121
test pins setup / hold, flat            ff      6.315 / 0.229       6.322 / 0.235
======================================  ======  ==================  ==================

The receive lanes and the resets count from their pins and did not move.
After the change the comparison's flat session, in OpenSTA, names other
registers than the flat check (``g_stream[2].u_stream/u_filter/operand[211]``
for core_clk at ss), because the two timers' arrivals differ by about
0.01 ns and their mean arrivals by 0.008 ns (3.279 against 3.287 ns). Each
register lies within 0.001 ns of its own timer's mean.

Partition copies
----------------

The clock-tree figures below are the same at both commits, since no clock
arrival depends on the order. The arrivals are late arrivals in ns, as the
skew is. Each copy spans 0.157 ns at ss with the derates (0.150 ns without)
and 0.078 ns at ff (0.074 ns without), the same in all four.

========  =======  ============  ======  ======  ======  ======  =============
Corner    Derates  Top's own     Copy 0  Copy 1  Copy 2  Copy 3  All registers
                   mean, spread                                  spread
========  =======  ============  ======  ======  ======  ======  =============
ss        with     3.459, 0.311  +0.016  +0.001  +0.033  -0.086  0.311
ss        without  3.294, 0.296  +0.015  +0.001  +0.031  -0.082  0.296
ff        with     1.259, 0.118  +0.011  -0.009  +0.023  -0.039  0.139
ff        without  1.199, 0.112  +0.010  -0.009  +0.021  -0.037  0.133
========  =======  ============  ======  ======  ======  ======  =============

The copy columns give each copy's mean less the top's own mean. Both ends of
the core_clk skew are SRAM clock pins. At ss with the derates they run from
3.194 ns (``u_align/u_align2.u_macro/clk0``, 0.258 ns before the register
mean of 3.451 ns) to 3.702 ns (the tap bank's ``clk1`` in ``g_stream[2]``,
0.251 ns after it), and without the derates from 3.041 to 3.526 ns. The
partitions' registers alone lie between 3.308 and 3.584 ns, and their sinks
reach 3.70 ns only at the tap banks' read clocks. The top's own registers
span the whole register range, from the lockup latch ``scan_lockup_15_6``
(3.296 ns) to ``u_regressor/g_waiting[1].symbol[7]`` (3.607 ns), so the
copies' offsets (0.119 ns from the earliest to the latest) are not the main
part of the spread. The derates change the copies' offsets by at most
0.004 ns.

Bad inputs
----------

``make layout-checks-bad`` ran at 5e2a870 and failed all 21 of its bad
inputs. The seven new ones are:

==================================  ================================================================
Bad copy of the facts, corner       Failing line
==================================  ================================================================
no ``g_stream[1]`` registers, ss    ``no core_clk register in g_stream[1].u_stream with derates``
no partition names, ss              ``no_partitions.jsonl has no 'partition' section``
no second pass, ss                  ``no_underated.jsonl has no 'sink_no_derate' section``
second pass unparsed, ss            ``core_clk arrival without derates at
                                    g_stream[2].u_stream/cfg_adapt_r$_DFF_PN0_/CLK is not a figure``
second pass still derated, ss       ``core_clk register mean without derates 3.451 ns is not below
                                    3.451 ns with them, so the derates were not removed``
no ctl_clk reference, ss            ``0 reference facts of ctl_clk, not 1``
mean arrival unparsed, ff           ``ff_n40C_1v95 core_clk mean arrival is not a figure``
==================================  ================================================================

``make layout-checks`` passed at 5e2a870, and ``make handoff-compare-bad``
failed all eight of its bad inputs.

Not checked
-----------

- The sign-off was not run, so its own timing of these layouts was not read
  again.
- The per-copy figures are reported and not bounded. The arrivals without
  derates were not compared with the partition view's two clock paths.
- The layout flow's two reads before the parasitics are left as they are
  (see above).
- During the first comparison run, make extracted the fast-corner parasitics
  of both levels again. The flat facts from them were the same line for line
  as from the earlier files.
