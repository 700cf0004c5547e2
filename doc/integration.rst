Moundridge-EQ integration notes
===============================

The modem top integrates ``meq_top`` as one hard block of 2,894.32 by
1,827.84 um. Inside it, ``meq_stream`` is placed four times
(``g_stream[0..3].u_stream``) beside the ten SRAMs. Both levels are handed
over as views of their routed layouts, which ``make handoff`` writes into
build/handoff/LEVEL/ without running any layout stage again. The ports and
registers are those of the interface specification (Moundridge-EQ interface,
Top-level ports), and the functions of the clocks, resets and modes those of
the specification (Moundridge-EQ specification, Clocks, Resets and Modes).

This is release 1.0 (commit 565ca6f). The block is not signed off: release
run 1.0 gives SIGNOFF PASS for ``meq_stream`` and SIGNOFF OPEN for
``meq_top``, whose only open item is the die-area goal (see Known limits and
open items). Its layouts are those of sign-off run 10 (commit e9dcb57), built
again from the same scripts with byte-identical results, so the figures below
that name run 10 hold for the release.

Clocks
------

=============  ====  =========  ===================  ================================
Clock          Edge  Period     Source               Relation
=============  ====  =========  ===================  ================================
``core_clk``   N     9.412 ns   modem PLL,           main clock
                                106.25 MHz
``ctl_clk``    W     18.824 ns  same PLL,            rising edges aligned with every
                                53.125 MHz           second core_clk edge, timed as
                                                     synchronous to core_clk
``rx_clk0-2``  N     15.998 ns  PHY, recovered,      asynchronous to every other
                                62.5 MHz +-100 ppm   clock and to each other
=============  ====  =========  ===================  ================================

The period of each rx_clk is that of 62.5 MHz plus 100 ppm. Setup
uncertainty is 3% of each period and hold uncertainty 50 ps. The modem top
must deliver ``ctl_clk`` and ``core_clk`` to the block's pins in phase,
because the block's own trees are balanced against each other from the pins
and the paths between the two domains are timed. The rx clocks are needed only
for their own lanes and elastic buffers, whose crossings to core_clk are
bounded at 5 ns.

The trees inside the block were measured on the flat routed layout of release
run 1.0 at ss (``make layout-checks``).

=============  ================  ==============  ====================
Clock          Insertion         Skew            Limit (skew / ins.)
=============  ================  ==============  ====================
``core_clk``   3.714 ns          0.567 ns        0.6 / 4.5 ns
``rx_clk0``    1.168 ns          0.061 ns        0.5 / 3.5 ns
``rx_clk1``    1.322 ns          0.072 ns        0.5 / 3.5 ns
``rx_clk2``    1.444 ns          0.080 ns        0.5 / 3.5 ns
=============  ================  ==============  ====================

At the registers that cross between ctl_clk and core_clk the two trees differ
by at most 0.117 ns at ss and 0.053 ns at ff, against 0.3 ns.

Resets
------

Each domain has its own active-low reset, released through a two-stage
synchronizer in its domain. It is asserted asynchronously, apart from the
registers that another domain reads, which clear at a clock edge two cycles
after assertion, as the specification's reset table gives. Each reset must be held low
for at least 320 ns with all clocks running, which is 34 core_clk, 17 ctl_clk
or 20 rx_clk cycles.

==============  ==========  ======================================================
Reset           Domain      After release
==============  ==========  ======================================================
``core_rst_n``  core_clk    tap accesses get SLVERR until TAPS_READY is set,
                            at most ``TAPS`` + 8 core cycles after release
``ctl_rst_n``   ctl_clk     the first AXI4-Lite access is accepted at the third
                            ctl_clk edge after the pin rises
``rx_rst_nN``   rx_clkN     the lane's core side starts at the third core_clk
                            edge after the pin rises, and the lane stays
                            unlocked until its next superframe mark
==============  ==========  ======================================================

Each reset pin is timed from the pin to every register that it reaches
within 5 ns, without the clock insertion and with no hold check, since nothing
outside times it against a clock.

Modes and test pins
-------------------

=======  ==========================================  ==========================================
Mode     Conditions                                  Clocks
=======  ==========================================  ==========================================
func     ``test_mode`` 0, ``scan_en`` 0              as in the clock table
shift    ``test_mode`` 1, ``scan_en`` 1, every       all five at 25 MHz (40 ns) from the tester,
         reset port held inactive                    in phase at the pins
=======  ==========================================  ==========================================

``test_mode`` opens the clock gates and bypasses the reset synchronizers, so
in test mode each reset port acts directly. ``scan_en`` is static in each mode
and drives a buffer tree inside the block. The 16 chains are reached through
``scan_in[15:0]`` and ``scan_out[15:0]``. Chain ``3p+i`` is chain i of
partition ``g_stream[p].u_stream`` (p = 0 to 3, i = 0 to 2), and chains 12 to
15 are the top's own.

==========  ============================  =========================
Chains      Flops                         Level
==========  ============================  =========================
0 to 11     1,228, 1,228 and 1,227 each   ``meq_stream``, per copy
12 to 15    967, 966, 966 and 966         ``meq_top``
==========  ============================  =========================

A full load therefore takes 1,228 shift cycles. The ctl_clk and rx_clk flops
join the top's chains through a negative-level lockup latch at each change of
clock domain, so all five clocks can shift in phase.

Port budgets
------------

The functional constraints (constraints/meq_top.func.sdc) set the budgets
below. Every budget counts from the mean clock arrival at the block's
registers, except those of the receive lanes, which count from the rx_clk pin,
and those of the resets. The SDC names the register nearest that mean with
``-reference_pin``.

=================================  =========  =========================  ================================
Ports                              Clock      Delay, max / min           Counted from
=================================  =========  =========================  ================================
``rx_dataN``, ``rx_markN``,        rx_clkN    input 7.2 / 2.0 ns         the rx_clkN pin
``rx_skipN``
``tx_dataN``, ``tx_markN``,        core_clk   output 4.5 / 0.0 ns        mean core_clk arrival
``tx_skipN``
``samp_*``                         core_clk   input 4.0 / 0.0 ns         mean core_clk arrival
``soft_*``                         core_clk   output 4.7 / 0.0 ns        mean core_clk arrival
``s_axi_*`` inputs                 ctl_clk    input 8.5 / 0.0 ns         mean ctl_clk arrival
``s_axi_*`` outputs                ctl_clk    output 8.5 / 0.0 ns        mean ctl_clk arrival
``scan_in*``, ``scan_en``          core_clk   input 1.0 / 0.0 ns         mean core_clk arrival
``scan_out*``                      core_clk   output 1.0 / 0.0 ns        mean core_clk arrival
reset ports                        own        input 0.0 ns, then at      the reset pin
                                   domain     most 5.0 ns, no hold
=================================  =========  =========================  ================================

The inputs are driven by ``sky130_fd_sc_hd__buf_4`` and the clock pins by
``sky130_fd_sc_hd__clkbuf_8``, and every output drives 0.01 pF. ``test_mode``
and ``scan_en`` are held at 0 in the func mode.

The timing view cannot name a register inside the block, so a modem top that
times ``meq_top`` on its timing view must count these budgets from the clock
edge at the block's clock pin plus the arrival of the reference register.
That is, it adds the arrival to each input delay and subtracts it from each
output delay, the late arrival for setup and the early one for hold. The
arrivals below were read by ``make handoff-compare`` at commit 8398279 on the
flat routed layout of sign-off run 10, rebuilt at that commit.

========  ======  ============================================================  ================
Clock     Corner  Reference register                                            Early / late
========  ======  ============================================================  ================
core_clk  ss      ``g_stream[0].u_stream/u_filter/part_im[0][11]$_DFF_P_``      3.001 / 3.317 ns
core_clk  ff      ``g_stream[0].u_stream/u_update/ctx_hist[2][236]$_DFFE_PP_``  1.072 / 1.185 ns
ctl_clk   ss      ``u_regs/drop_clear_strobe[2]$_SDFF_PP0_``                    3.249 / 3.591 ns
ctl_clk   ff      ``u_regs/req_addr[0]$_DFFE_PP_``                              1.154 / 1.275 ns
========  ======  ============================================================  ================

Pin order
---------

flow/meq_top/pin_order.cfg holds the pin order of the PHY and the front end,
as the project writes it. Each line names an edge, a group and its pins, west
to east on the north and south edges and south to north on the west edge, and
``name[a:b]`` stands for the bits a to b in that order. The floorplan places
the pins from this file alone and stops when a port is missing, listed twice
or unknown, or when the north groups are not lane0, lane1, local and lane2
from west to east, because each north group stands over the SRAMs and logic
that it feeds. The east edge holds no pins.

The coordinates below are the pin centres in the hand-off abstract
(build/handoff/meq_top/meq_top.lef) of the layout of sign-off run 10, rebuilt
and written at commit 8398279. The origin is the block's lower left corner. North pins lie
at y 1,827.34 um on met2, 0.28 um wide, 2.76 um apart within a group. West
pins lie at x 0.5 um on met3, 0.3 um wide, 2.72 um apart. South pins lie at y
0.5 um on met2, 0.92 um apart, split over the four channels between the
partitions.

=====  =======  ========  ======================  ======================
Edge   Group    Position  Pin or bus              Centre (um)
=====  =======  ========  ======================  ======================
north  lane0    1         ``rx_clk0``             x 315.79
north  lane0    2         ``rx_rst_n0``           x 318.55
north  lane0    3-18      ``rx_data0[0:15]``      x 321.31 to 362.71
north  lane0    19        ``rx_mark0``            x 365.47
north  lane0    20        ``rx_skip0``            x 368.23
north  lane0    21-36     ``tx_data0[0:15]``      x 370.99 to 412.39
north  lane0    37        ``tx_mark0``            x 415.15
north  lane0    38        ``tx_skip0``            x 417.91
north  lane1    39        ``rx_clk1``             x 608.35
north  lane1    40        ``rx_rst_n1``           x 611.11
north  lane1    41-56     ``rx_data1[0:15]``      x 613.87 to 655.27
north  lane1    57        ``rx_mark1``            x 658.03
north  lane1    58        ``rx_skip1``            x 660.79
north  lane1    59-74     ``tx_data1[0:15]``      x 663.55 to 704.95
north  lane1    75        ``tx_mark1``            x 707.71
north  lane1    76        ``tx_skip1``            x 710.47
north  local    77        ``samp_valid``          x 1,375.17
north  local    78        ``samp_sync``           x 1,377.93
north  local    79-88     ``samp_i[0:9]``         x 1,380.69 to 1,405.53
north  local    89-98     ``samp_q[0:9]``         x 1,408.29 to 1,433.13
north  local    99        ``soft_valid``          x 1,435.89
north  local    100-113   ``soft_i[0:13]``        x 1,438.65 to 1,474.53
north  local    114-127   ``soft_q[0:13]``        x 1,477.29 to 1,513.17
north  local    128       ``core_clk``            x 1,515.93
north  local    129       ``core_rst_n``          x 1,518.69
north  lane2    130       ``rx_clk2``             x 2,476.41
north  lane2    131       ``rx_rst_n2``           x 2,479.17
north  lane2    132-147   ``rx_data2[0:15]``      x 2,481.93 to 2,523.33
north  lane2    148       ``rx_mark2``            x 2,526.09
north  lane2    149       ``rx_skip2``            x 2,528.85
north  lane2    150-165   ``tx_data2[0:15]``      x 2,531.61 to 2,573.01
north  lane2    166       ``tx_mark2``            x 2,575.77
north  lane2    167       ``tx_skip2``            x 2,578.53
west   control  1         ``ctl_clk``             y 1,271.94
west   control  2         ``ctl_rst_n``           y 1,274.66
west   control  3-18      ``s_axi_awaddr[0:15]``  y 1,277.38 to 1,318.18
west   control  19        ``s_axi_awvalid``       y 1,320.90
west   control  20        ``s_axi_awready``       y 1,323.62
west   control  21-52     ``s_axi_wdata[0:31]``   y 1,326.34 to 1,410.66
west   control  53-56     ``s_axi_wstrb[0:3]``    y 1,413.38 to 1,421.54
west   control  57        ``s_axi_wvalid``        y 1,424.26
west   control  58        ``s_axi_wready``        y 1,426.98
west   control  59-60     ``s_axi_bresp[0:1]``    y 1,429.70 to 1,432.42
west   control  61        ``s_axi_bvalid``        y 1,435.14
west   control  62        ``s_axi_bready``        y 1,437.86
west   control  63-78     ``s_axi_araddr[0:15]``  y 1,440.58 to 1,481.38
west   control  79        ``s_axi_arvalid``       y 1,484.10
west   control  80        ``s_axi_arready``       y 1,486.82
west   control  81-112    ``s_axi_rdata[0:31]``   y 1,489.54 to 1,573.86
west   control  113-114   ``s_axi_rresp[0:1]``    y 1,576.58 to 1,579.30
west   control  115       ``s_axi_rvalid``        y 1,582.02
west   control  116       ``s_axi_rready``        y 1,584.74
south  test     1         ``test_mode``           x 581.21
south  test     2         ``scan_en``             x 582.13
south  test     3-18      ``scan_in[0:15]``       x 583.05 to 1,179.21
south  test     19-34     ``scan_out[0:15]``      x 1,713.27 to 2,310.81
=====  =======  ========  ======================  ======================

Power
-----

``VDD`` and ``VSS`` are the only supplies. The block's supply pins are
horizontal met5 straps, 1.6 um wide at a 27.2 um pitch, 13.6 um above the
first row of the core, over met4 straps that run north, 1.6 um wide at a
27.14 um pitch. The modem top feeds the met5 straps at the block's west and
east edges, at both ends of every strap that reaches within 10 um of an edge,
as the sign-off's edge-fed IR-drop run does. In the abstract of ``meq_top``
the pins hold the top's own straps, the straps over its SRAMs, the bridges
that run straps out to the core's west and east edges, and the partitions'
supply pins.

The specification's 3% static IR drop is shared between the levels, 1.5% for
each, with 4 mW for each SRAM. Fed at the edges, release run 1.0 (commit
565ca6f, ``make signoff``) measured 0.104% in ``meq_stream`` and 0.351% in
``meq_top``.

The abstract of ``meq_top`` obstructs met5 over its whole outline, because
the partitions' straps over their tap banks are not among its pins. The
abstract of ``meq_stream`` leaves met5 open, and the top's met5 straps run
over each partition on the tracks of its own straps. Its hand-off abstract
lists the straps over its tap bank as supply pins too, which the view that
the top was laid out on (build/meq_stream/abstract) leaves out. The two
abstracts differ in nothing else. Those straps lie on tracks where the top
draws only straps of the same supply, and the top routes no signal on met5,
so the top's layout does not depend on the difference.

Every input of both abstracts gives its gate area without a layer, so that
it counts on every routing layer. As the router writes it, the area is tied
to the layer on which the level's own wire reaches the gate, and an outer
router then sees no gate under its lower wires.

Views
-----

Each level's folder holds the files below, named after the level.

=========================  ===========================================================
File                       Contents
=========================  ===========================================================
``LEVEL.gds``              layout; the pin shapes are also drawn on their layers'
                           drawing purpose (datatype 20), since a wire that ends at
                           a pin shape of datatype 16 alone does not touch metal.
                           ``meq_top`` contains the partitions and the SRAMs.
``LEVEL.lef``              abstract, with one obstruction over the whole outline on
                           each layer that the level uses
``LEVEL_slow.lib``         timing view at ss_100C_1v60
``LEVEL_typical.lib``      timing view at tt_025C_1v80
``LEVEL_fast.lib``         timing view at ff_n40C_1v95
``LEVEL.v``                routed netlist without supply pins, fill or tap cells
``LEVEL.pg.v``             routed netlist with ``VDD`` and ``VSS`` and every cell, for
                           LVS
``LEVEL_slow.spef``        parasitics for the slow corner
``LEVEL_typical.spef``     parasitics for the typical corner
``LEVEL_fast.spef``        parasitics for the fast corner
``LEVEL.func.sdc``         constraints of the functional mode
``LEVEL.shift.sdc``        constraints of the scan shift mode
=========================  ===========================================================

The netlist of ``meq_top`` instantiates ``meq_stream`` as a cell, and the
SPEF of ``meq_top`` stops at the partitions' pins. A flat netlist needs both
levels' netlists, and flat timing reads the partition's SPEF under each of
the four instances (``read_spef -path g_stream[0].u_stream``). The antenna
diodes stay in ``LEVEL.v`` because the SPEF names their pins.

Both SDC files are written by the timer from the project's constraints
(constraints/LEVEL.MODE.sdc) on the routed layout at the slow corner, so
they need none of the project's scripts. The reason for each timing
exception stands beside it in the project's constraints, not in the written
files. The shift mode is timed on the netlist with ``LEVEL.shift.sdc``.

Corners
-------

=========  ======================  =======================================  ===========
View       Cell library            Extraction                               SRAM view
=========  ======================  =======================================  ===========
slow       ss_100C_1v60            the kit's maximum rules                  typical
typical    tt_025C_1v80            the kit's nominal rules (the flow's      typical
                                   own extraction of the final layout)
fast       ff_n40C_1v95            the kit's minimum rules                  typical
=========  ======================  =======================================  ===========

The kit's SRAMs have a typical view only. The constraints derate their cell
delays by 10% each way, twice the on-chip variation of the other cells, so
every path through an SRAM is an estimate at the slow and fast corners.

Each timing view is written in a session of its own, with only its corner
loaded, because with several corners loaded every view gets the slow
corner's clock-to-output delay. The views come from the functional mode's
constraints with every clock propagated and a source latency of 0, so the
clock insertion inside the level is part of each arc. The arcs carry no
on-chip variation, so the modem top derates them as it derates its own cells
(by 5% in the comparison below).
``set_driving_cell`` is left out, since the timing model would otherwise
count the driving cell of the clock port into every arc. ``scan_en`` is left
free in the views so that the scan inputs keep their setup and hold arcs. The
views of ``meq_top`` are written on the views of ``meq_stream`` for the same
corner, and cover the func mode only.

The timing view leaves out path exceptions that name ``-to`` or ``-through``
points, which at ``meq_top`` are the bounds of the lanes' clock crossings.
These lie inside the block, and the view can only be tighter than the layout
on their account.

Accuracy of the timing view
---------------------------

``make handoff-compare`` times the boundary paths of ``meq_top`` at ss and ff
twice. Once flat, on both levels' routed netlists with their extracted
parasitics, the partition's under each of its four instances, and once in a
harness that holds ``meq_top`` as one cell of its timing view, with the
budgets counted from the reference arrivals above. On the layout of sign-off
run 10, rebuilt at commit 8398279, every port group but the resets agrees
within 0.018 ns in setup and hold at both corners, against a bound of
0.05 ns. The resets' 5 ns bound leaves out the clock insertion, which the
view's arcs contain, so the view reads their setup slack up to 2.974 ns (ss)
and 1.055 ns (ff) more optimistic than the layout. The figures are in the run
record Hand-off views and the edge-fed IR drop in the sign-off target, section
Timing view against the flat layout.

Rebuilding the views
--------------------

=================================  ==================================================
Command                            Result
=================================  ==================================================
``make final-all``                 both routed layouts (the partition first), from
                                   which every view is written
``make handoff``                   every view of both levels in build/handoff/LEVEL,
                                   the partition first
``make handoff-level LEVEL=...``   the views of one level; the top's timing views
                                   need the partition's
``make handoff-check``             each level's views read by the router and the
                                   timer, and each level timed on them
``make handoff-check-bad``         the same probes on damaged views, which must fail
``make handoff-compare``           the boundary paths of ``meq_top`` timed flat and
                                   on its timing view at ss and ff
``make handoff-compare-bad``       the comparison on a view without a pin, a changed
                                   budget and damaged reports, which must fail
``make pin-order-bad``             the floorplan on damaged copies of the pin order,
                                   which must stop
=================================  ==================================================

A view is written again whenever the content of the routed layout, the
constraints or the scripts that write it changes. The GDS merge of the flow's
last stage runs on every ``make final-all``, and its GDS differs at least in
its date, so ``make handoff`` then writes the views of both levels again.

Known limits and open items
---------------------------

- The die is 2,894.3 by 1,827.8 um (5,290,354 um2) against the goal of at
  most 4,150,000 um2. Four partitions beside the stack of two alignment
  SRAMs need more core width than the outline rule gives. The item stays
  open in signoff/pending, and the block is SIGNOFF OPEN at ``meq_top``.
- The SRAMs have typical views only, derated by 10% at the slow and fast
  corners, so every path through an SRAM is an estimate.
- The core_clk skew over all sinks is 0.567 ns against 0.6 ns (release run 1.0), so
  little margin is left for any change to the top's tree.
- The timing view cannot hold the register that the port budgets count from.
  The modem top adds the reference arrivals above, which hold only for this
  layout.
- The view reads the reset ports' setup slack too optimistic by the clock
  insertion, up to 2.974 ns at ss. The reset bound must be checked on the
  netlists and parasitics, where flat timing reads 1.304 ns at ss.
- The register that the budgets count from depends on what the timer sees.
  In the flat design it is a partition register, while the top's hand-off
  SDC (``meq_top.func.sdc``), whose mean leaves out the partitions' registers,
  names ``g_framer[0].u_framer/tx_data[11]``, which arrives 0.228 ns (early)
  and 0.252 ns (late) later at ss in the flat design. Timed with the top's
  own views, the inputs' setup and the outputs' hold are therefore about
  0.25 ns tighter, and the outputs' setup and the inputs' hold as much
  looser, than in the flat timing.
- Not checked here are the GDS against the abstract (the sign-off's DRC and
  LVS read the level's own GDS, not the written copy), the written SDC
  against the project's constraints beyond the timing figures, and the views
  in any tool but OpenROAD's router and OpenSTA.
