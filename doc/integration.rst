Moundridge-EQ integration notes
===============================

The modem top integrates ``meq_top`` as one hard block of 2,806.46 by
1,738.08 um. Inside it, ``meq_stream`` is placed four times
(``g_stream[0..3].u_stream``) beside the ten SRAMs. Both levels are handed
over as views of their routed layouts, which ``make handoff`` writes into
build/handoff/LEVEL/ without running any layout stage again. The ports and
registers are those of the interface specification (Moundridge-EQ interface,
Top-level ports), and the functions of the clocks, resets and modes those of
the specification (Moundridge-EQ specification, Clocks, Resets and Modes).

This is release 1.7 (commit 6db1765, runs/release-1.7.rst). The block is not
signed off: release run 1.7 gives SIGNOFF PASS for ``meq_stream`` and SIGNOFF
OPEN for ``meq_top``, whose only open item is the die-area goal (see Known
limits and open items). Release 1.7 keeps the RTL, ports, pins, outline and
partition layout of release 1.6 (commit fa8d152); its constraints give the
SRAM clock pins a setup uncertainty beside their hold uncertainty, and the
top is laid out again with its registers kept out of the SRAM stack's
channels. Release 1.6 kept the ports, pins, outline and partition layout of
release 1.5 (commit c84c8be) and mended three faults of
the top's RTL: a lane that locks late takes part from its first entry written
in time, the old timing's last read at a resynchronization is summed, and an
error whose history a resynchronization would overwrite is applied with its
own samples, and its shift mode timed ``scan_en``. Release 1.5 gave the
partitions a core_clk trunk of their own, which took the insertion at ss from
4.434 to 3.661 ns. Release 1.4 timed the SRAMs by
the standard cells' ratios between the corners and rebuilt the core_clk trees
on those constraints.
Release 1.3 had the RTL and the routed layouts of release 1.2 (commit
dc167ab), with a testbench that runs the lanes at their offsets and hand-off
views that note how the reset pins are treated. Release
1.2 kept the ports, pins and outline of release 1.1 (commit 83dc54b) and
added clock gates that take the block's power at tt on the sign-off's
workload from 271.6 to 235.7 mW (235.3 mW on the workload of release 1.7
and its layouts).
Release 1.0 (commit 565ca6f) had the same ports and pin groups on a die of
2,894.32 by 1,827.84 um with the test pins on the south edge.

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
1.7 at ss (release run 1.7, commit 6db1765, ``make layout-checks``). Every register group that loads far less
often than every cycle is clocked through its own clock gate (specification,
Clock gating), and the tree builder balances the gated branches against the
rest of each tree. The SRAM clock pins hang on copies of register-tree leaf
cells. At the top, the four partitions' clock pins are fed by a trunk of six
clock inverters from the core_clk port, apart from the tree of the top's own
registers, which a clock buffer beside the port drives, and delay cells ahead
of the earlier of the two bring the middle of each partition's sink range to
the middle of the top's registers. A second build of the top on the same
partition gave 3.809 ns of insertion and 0.380 ns of skew (runs/release-1.7.rst).

=============  ================  ==============  ====================
Clock          Insertion         Skew            Limit (skew / ins.)
=============  ================  ==============  ====================
``core_clk``   3.790 ns          0.316 ns        0.6 / 4.5 ns
``rx_clk0``    1.305 ns          0.030 ns        0.5 / 3.5 ns
``rx_clk1``    0.981 ns          0.035 ns        0.5 / 3.5 ns
``rx_clk2``    1.002 ns          0.038 ns        0.5 / 3.5 ns
=============  ================  ==============  ====================

At the registers that cross between ctl_clk and core_clk the two trees differ
by at most 0.098 ns at ss and 0.044 ns at ff, against 0.3 ns.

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
                            at most ``TAPS`` + 8 core cycles after release;
                            samples are taken from the third core_clk edge
                            after the pin rises
``ctl_rst_n``   ctl_clk     the first AXI4-Lite access is accepted at the fourth
                            ctl_clk edge after the pin rises
``rx_rst_nN``   rx_clkN     the lane's core side starts at the third core_clk
                            edge after the pin rises, and the lane stays
                            unlocked until its next superframe mark
==============  ==========  ======================================================

The modem top times no reset pin against a clock. Inside the block each pin
is bounded at 5.0 ns from the pin to every register that it reaches, without
clock insertion and with no hold check, as the specification bounds its
crossings (Moundridge-EQ specification, Margins). The block's own sign-off
closes that bound, and it needs nothing from the modem top.

The timing views of ``meq_top`` still carry a setup arc from each reset pin
to core_clk, and from ``ctl_rst_n`` also to ctl_clk. The timer derives these
arcs from the 5 ns bound, but they count from the clock pin with the clock
insertion inside them, so they do not hold the bound. The modem top therefore
leaves the reset pins unchecked, for example with ``set_false_path -from`` on
the five reset ports. A note stands beside each reset pin in the timing views
and beside the bound in ``meq_top.func.sdc``.

Modes and test pins
-------------------

=======  ==========================================  ==========================================
Mode     Conditions                                  Clocks
=======  ==========================================  ==========================================
func     ``test_mode`` 0, ``scan_en`` 0              as in the clock table
shift    ``test_mode`` 1, ``scan_en`` 1 while        all five at 25 MHz (40 ns) from the tester,
         shifting, every reset port held inactive    in phase at the pins
=======  ==========================================  ==========================================

``test_mode`` opens the clock gates and bypasses the reset synchronizers, so
in test mode each reset port acts directly. ``scan_en`` drives a buffer tree
inside the block. It is 0 in the func mode, and the shift mode times its
changes on entering and leaving shift as a core_clk input with 0 to 12 ns of
budget, so the tree settles within a shift cycle at ss and holds at ff at
every scan flop of both levels. The 16 chains are reached through
``scan_in[15:0]`` and ``scan_out[15:0]``. Chain ``3p+i`` is chain i of
partition ``g_stream[p].u_stream`` (p = 0 to 3, i = 0 to 2), and chains 12 to
15 are the top's own.

==========  ============================  =========================
Chains      Flops                         Level
==========  ============================  =========================
0 to 11     1,228, 1,228 and 1,227 each   ``meq_stream``, per copy
12 to 15    971, 971, 970 and 970         ``meq_top``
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
arrivals below were read by ``make handoff-compare`` in release run 1.7
(commit 6db1765) on the flat routed layout of release 1.7.

========  ======  ===================================================================  ================
Clock     Corner  Reference register                                                   Early / late
========  ======  ===================================================================  ================
core_clk  ss      ``g_stream[0].u_stream/u_update/g_tap[11].value_q[4]$_DFF_PN0_``     3.249 / 3.591 ns
core_clk  ff      ``g_stream[2].u_stream/u_filter/operand[226]$_DFFE_PN0P_``           1.194 / 1.319 ns
ctl_clk   ss      ``u_regs/aw_addr[4]$_DFFE_PP_``                                      3.305 / 3.653 ns
ctl_clk   ff      ``u_regs/ar_addr[14]$_DFFE_PP_``                                     1.224 / 1.353 ns
========  ======  ===================================================================  ================

The flat timing reads the parasitics before the constraints, so each
reference register is the one nearest the mean arrival with the wire delays.
Its arrival, taken midway between early and late, lies within 0.001 ns of the
mean at both corners (3.420 ns for core_clk at ss).

The hand-off SDC (``meq_top.func.sdc``) is written on the top's own layout,
where the partitions are cells of their timing views, so its mean leaves out
the partitions' registers. It counts the core_clk budgets from
``psum_i_b[25]$_DFF_P_`` and the ctl_clk budgets from
``u_regs/w_data[27]$_DFFE_PP_``. The offsets below are the clock
arrival at those registers in the flat design less that at the flat reference
register (early and late) and less the flat mean arrival. They were measured
by ``make handoff-compare`` in the same run.

========  ======  ==============================================  ===================  =========
Clock     Corner  Hand-off SDC reference register                 From flat reference  From mean
                                                                  (early / late)
========  ======  ==============================================  ===================  =========
core_clk  ss      ``psum_i_b[25]$_DFF_P_``                        +0.059 / +0.065 ns   +0.062 ns
core_clk  ff      ``psum_i_b[25]$_DFF_P_``                        +0.022 / +0.025 ns   +0.024 ns
ctl_clk   ss      ``u_regs/w_data[27]$_DFFE_PP_``                 0.000 / 0.000 ns     0.000 ns
ctl_clk   ff      ``u_regs/w_data[27]$_DFFE_PP_``                 -0.002 / -0.002 ns   -0.002 ns
========  ======  ==============================================  ===================  =========

Where the offset is positive, the hand-off SDC's register arrives later, so
the inputs' setup and the outputs' hold are tighter by that much timed on the
hand-off SDC than timed flat, and the outputs' setup and the inputs' hold
looser. The offset is a measurement with no bound and holds for this layout
only. The run fails only where it cannot be read: a clock that counts from a
register in one SDC and not in the other, a register that the flat design
lacks, or a report without the arrival.

Pin order
---------

flow/meq_top/pin_order.cfg holds the pin order of the PHY and the front end,
as the project writes it. Each line names an edge, a group and its pins, west
to east on the north edge and south to north on the west and east edges, and
``name[a:b]`` stands for the bits a to b in that order. The floorplan places
the pins from this file alone and stops when a port is missing, listed twice
or unknown, or when the north groups are not lane0, lane1, local and lane2
from west to east, because each north group stands over the SRAMs and logic
that it feeds. The test pins face the middle band, which carries their nets
to the partitions' north edges: those of partitions 0 and 1 and of top chains
0 and 1 on the west edge below the AXI4-Lite pins, the rest on the east edge.

The coordinates below are the pin centres in the hand-off abstract
(build/handoff/meq_top/meq_top.lef) of release run 1.2, written by
scripts/pin_table.py from that abstract and the pin order. The origin is the
block's lower left corner. North pins lie at y 1,737.58 um on met2, 0.28 um
wide, 2.76 um apart within a group. West and east pins lie 0.5 um inside
their edge on met3, 0.3 um wide, 2.72 um apart.

=====  =========  ========  ======================  ======================
Edge   Group      Position  Pin or bus              Centre (um)
=====  =========  ========  ======================  ======================
north  lane0      1         ``rx_clk0``             x 297.85
north  lane0      2         ``rx_rst_n0``           x 300.61
north  lane0      3-18      ``rx_data0[0:15]``      x 303.37 to 344.77
north  lane0      19        ``rx_mark0``            x 347.53
north  lane0      20        ``rx_skip0``            x 350.29
north  lane0      21-36     ``tx_data0[0:15]``      x 353.05 to 394.45
north  lane0      37        ``tx_mark0``            x 397.21
north  lane0      38        ``tx_skip0``            x 399.97
north  lane1      1         ``rx_clk1``             x 581.67
north  lane1      2         ``rx_rst_n1``           x 584.43
north  lane1      3-18      ``rx_data1[0:15]``      x 587.19 to 628.59
north  lane1      19        ``rx_mark1``            x 631.35
north  lane1      20        ``rx_skip1``            x 634.11
north  lane1      21-36     ``tx_data1[0:15]``      x 636.87 to 678.27
north  lane1      37        ``tx_mark1``            x 681.03
north  lane1      38        ``tx_skip1``            x 683.79
north  local      1         ``samp_valid``          x 1,331.47
north  local      2         ``samp_sync``           x 1,334.23
north  local      3-12      ``samp_i[0:9]``         x 1,336.99 to 1,361.83
north  local      13-22     ``samp_q[0:9]``         x 1,364.59 to 1,389.43
north  local      23        ``soft_valid``          x 1,392.19
north  local      24-37     ``soft_i[0:13]``        x 1,394.95 to 1,430.83
north  local      38-51     ``soft_q[0:13]``        x 1,433.59 to 1,469.47
north  local      52        ``core_clk``            x 1,472.23
north  local      53        ``core_rst_n``          x 1,474.99
north  lane2      1         ``rx_clk2``             x 2,406.03
north  lane2      2         ``rx_rst_n2``           x 2,408.79
north  lane2      3-18      ``rx_data2[0:15]``      x 2,411.55 to 2,452.95
north  lane2      19        ``rx_mark2``            x 2,455.71
north  lane2      20        ``rx_skip2``            x 2,458.47
north  lane2      21-36     ``tx_data2[0:15]``      x 2,461.23 to 2,502.63
north  lane2      37        ``tx_mark2``            x 2,505.39
north  lane2      38        ``tx_skip2``            x 2,508.15
west   scan_west  1         ``test_mode``           y 1,144.78
west   scan_west  2         ``scan_en``             y 1,147.50
west   scan_west  3-8       ``scan_in[0:5]``        y 1,150.22 to 1,163.82
west   scan_west  9-14      ``scan_out[0:5]``       y 1,166.54 to 1,180.14
west   scan_west  15-16     ``scan_in[12:13]``      y 1,182.86 to 1,185.58
west   scan_west  17-18     ``scan_out[12:13]``     y 1,188.30 to 1,191.02
west   control    1         ``ctl_clk``             y 1,193.74
west   control    2         ``ctl_rst_n``           y 1,196.46
west   control    3-18      ``s_axi_awaddr[0:15]``  y 1,199.18 to 1,239.98
west   control    19        ``s_axi_awvalid``       y 1,242.70
west   control    20        ``s_axi_awready``       y 1,245.42
west   control    21-52     ``s_axi_wdata[0:31]``   y 1,248.14 to 1,332.46
west   control    53-56     ``s_axi_wstrb[0:3]``    y 1,335.18 to 1,343.34
west   control    57        ``s_axi_wvalid``        y 1,346.06
west   control    58        ``s_axi_wready``        y 1,348.78
west   control    59-60     ``s_axi_bresp[0:1]``    y 1,351.50 to 1,354.22
west   control    61        ``s_axi_bvalid``        y 1,356.94
west   control    62        ``s_axi_bready``        y 1,359.66
west   control    63-78     ``s_axi_araddr[0:15]``  y 1,362.38 to 1,403.18
west   control    79        ``s_axi_arvalid``       y 1,405.90
west   control    80        ``s_axi_arready``       y 1,408.62
west   control    81-112    ``s_axi_rdata[0:31]``   y 1,411.34 to 1,495.66
west   control    113-114   ``s_axi_rresp[0:1]``    y 1,498.38 to 1,501.10
west   control    115       ``s_axi_rvalid``        y 1,503.82
west   control    116       ``s_axi_rready``        y 1,506.54
east   scan_east  1-6       ``scan_in[6:11]``       y 1,096.50 to 1,110.10
east   scan_east  7-12      ``scan_out[6:11]``      y 1,112.82 to 1,126.42
east   scan_east  13-14     ``scan_in[14:15]``      y 1,129.14 to 1,131.86
east   scan_east  15-16     ``scan_out[14:15]``     y 1,134.58 to 1,137.30
=====  =========  ========  ======================  ======================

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
each, with 4 mW for each SRAM. Fed at the edges, release run 1.7 (commit
6db1765, ``make signoff``) measured 0.104% in ``meq_stream`` and 0.611% in
``meq_top``, at 37.0 mW a partition and 235.3 mW for the block.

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
files, apart from the note on the reset pins in ``meq_top.func.sdc``. The
shift mode is timed on the netlist with ``LEVEL.shift.sdc``.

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
delays by 2.29 late and 0.58 early and their setup by 2.29, the kit's standard
cells' own clock-to-output ratios between the corners, give their clock pins
0.024 ns more hold uncertainty, with the largest setup uncertainty of the
mode's clocks beside it (0.565 ns in the top's functional mode, 0.282 ns
more than core_clk's), and the scaled pulse widths (specification, SRAM
derates), so every path through an SRAM is an estimate at the slow and fast
corners.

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
budgets counted from the reference arrivals above. Every port group but the
resets is held to 0.05 ns in setup and hold at both corners, and on the
layout of release 1.7 each agrees within 0.042 ns (the setup of the test
pins at ff, a chain's last flop to its ``scan_out`` pin). An input whose
buffer lies far from its pin is held in the view as one pin capacitance and
an ideal ramp, which made the largest difference on earlier layouts (0.034 ns
on ``rx_skip1`` at release 1.5, whose input buffer lay 746 um from the pin).

The resets are timed but not compared. A timing view counts each reset pin
from the clock pin with each register's insertion inside its arcs, while the
flat top bounds the pin from the pin without insertion, so the two cannot
agree. The run says so in its report and gives the reset setup slacks beside
it, 1.107 ns flat and 4.632 ns on the view at ss, 3.642 and 4.921 ns at ff.
The table of every port group on this layout is in the release record
(runs/release-1.7.rst); the run record on the hand-off views gives the
reasons (section Resets out of the comparison, and the hand-off reference
offset).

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
                                   on its timing view at ss and ff, and the offset
                                   of the hand-off SDC's reference registers
``make handoff-compare-bad``       the comparison on a view without a pin, a changed
                                   budget, a hand-off SDC whose reference register
                                   is missing and damaged reports, which must fail
``make pin-order-bad``             the floorplan on damaged copies of the pin order,
                                   which must stop
``make handoff-sums-compare``      the checksums of the last ``make handoff`` against
                                   the release's, naming every view that differs,
                                   is missing or is extra
``make handoff-sums-bad``          the comparison on damaged lists and views, which
                                   must fail
``make handoff-sums-table``        the last build's list kept as the release's and
                                   written into the table below
=================================  ==================================================

A view is written again whenever the content of the routed layout, the
constraints or the scripts that write it changes. The GDS merge of the flow's
last stage runs on every ``make final-all``, and its GDS differs in the dates
of its records, so ``make handoff`` then writes the views of both levels
again. The views it writes are the same files as before, because the
hand-off GDS is written without dates.

View checksums
--------------

``make handoff`` ends by writing build/handoff/views.sha256, the SHA-256 of
each of the 24 views on a line of its own, with its path relative to
build/handoff, in path order. The list is in the format that ``sha256sum``
writes, so ``sha256sum -c views.sha256`` in build/handoff checks a folder
without the project's scripts. Its comment lines name the run and the commit
that the views were built from, with every file that differed from that
commit.

``make handoff-sums-compare`` compares the release's list
(runs/handoff-views.sha256) with that of the last ``make handoff`` and names
each view that differs, is missing or is extra. It fails if there is any such
view. ``HANDOFF_SUMS_REFERENCE`` and ``HANDOFF_SUMS_CANDIDATE`` select other
lists, for example those of two builds.

From the same routed layouts, the same kit and the same versions of the
router and KLayout, every view is rebuilt byte for byte. The content that
does not come from the design is listed below.

=============================  ================================================
View                           Content other than the design's
=============================  ================================================
``LEVEL.gds``                  none, since the file is written without the
                               timestamps that the flow's own GDS carries in
                               its library and structure records
``LEVEL.lef``                  the router's version in the first line
``LEVEL_CORNER.lib``           the router's version in the first line
``LEVEL.v``, ``LEVEL.pg.v``    none
``LEVEL_CORNER.spef``          the router's name and version (``*PROGRAM`` and
                               ``*VERSION``), with ``*DATE`` left empty
``LEVEL.MODE.sdc``             the router's version and the names of the
                               libraries read, in the first two lines, with no
                               timestamp
=============================  ================================================

A rebuild with another router therefore differs at least in the first lines
of the LEF, Liberty, SPEF and SDC files. Whether such views are equivalent
can then be shown only by the checks above, not by their sums. The views of
release run 1.7 and those of the CI run of the same commit, which routed both
levels from the RTL in a clone of its own, have the same sums for all 24
views (release record). Release runs 1.3 to 1.6 and the builds in the run
record on the hand-off view checksums agreed likewise.

.. view checksums, written by scripts/handoff_sums.py (make handoff-sums-table); edit the list, not the table

The sums below are those of the views of release run 1.7 (commit 6db1765 with
runs/signoff.csv changed). The list is kept in runs/handoff-views.sha256.

======================================  ================================================================
View                                    SHA-256
======================================  ================================================================
``meq_stream/meq_stream.func.sdc``      1816e326aae44ba7d637f55c1699b569a844183ad082cb1787d87fa2018bdcf6
``meq_stream/meq_stream.gds``           54b9c2afae42d3a70645da6f4c45a4185c3ab538fa9ab19cb36986b3bd76cfc8
``meq_stream/meq_stream.lef``           7a94edcb95912341865bcf9c40fbe823eeb8cf4df8d5ee77023d3f7f7980bfc2
``meq_stream/meq_stream.pg.v``          b293af14624eab11a585c3a72e4c4a0bcc741a5ba8fe1a646c2359819e7cda27
``meq_stream/meq_stream.shift.sdc``     df35adfdd823313057e8e9736ad4ec46a04424af93f938ac562d3d3207e87646
``meq_stream/meq_stream.v``             03337d2a8eee1d0500424e012567a04b3ca025e52a366e2ef44d9499d8f87f1f
``meq_stream/meq_stream_fast.lib``      1fd4655e0dff39aef710761ecef219377aac6c9be464b0e28b6b463fc5e88283
``meq_stream/meq_stream_fast.spef``     14c2363907f0dc13064fb2719a661b5a94487a3b747af58d7de489575bc901e5
``meq_stream/meq_stream_slow.lib``      e04105c62937fc498eb37f9e2624837a8b7d44759ad6f3067d048ca9e7b20044
``meq_stream/meq_stream_slow.spef``     22d769dc02feaac1f486a1ec26da48f671d85423b01d86111a29177f07d1f107
``meq_stream/meq_stream_typical.lib``   00a419f66dd2e52326d5a86fe004ce583847142a02e1cdfce4b755a22335cbfe
``meq_stream/meq_stream_typical.spef``  513dace1fa1d134accc9dd0984453e84e24f44e1b031bf0dfdfce8f05934441b
``meq_top/meq_top.func.sdc``            50c3cf35a8e8ef315d12d052aa217a5c01c963ca73a20ae67f55c172f5c1a31a
``meq_top/meq_top.gds``                 aa2c99bb2a099065d426fbfa6fabbd83760077a625df96dcbdf44c343a78a5ea
``meq_top/meq_top.lef``                 e7c8a4fae82b7613e25fba63a2701b8eba8f92ba03e11a1c8c7add984f1fec27
``meq_top/meq_top.pg.v``                21639fb1e8a56927b46732da5397312bb8be00ab5ad80bf6591c80548e44cbac
``meq_top/meq_top.shift.sdc``           4e3f6631d17586b690fbd48228a7bebb45100a689bb9a0cf8226a902f4eb072a
``meq_top/meq_top.v``                   eb4bbc7f7a47fd472bc1d07ec7a85fd077ca63b32006807a609c582d1e6dd4fc
``meq_top/meq_top_fast.lib``            0f900754e01da43ec8e85976e64d5e75f34ed87fc81f148d41d6fb4343446eda
``meq_top/meq_top_fast.spef``           c7a5e4229d70ef5a28cdd7f95dc6d6c232893921d9c13deb28999f178941538d
``meq_top/meq_top_slow.lib``            c2f7f093182e13ff395f488ebb33bcef7c8cd7119415ab915f21b58d5ca8ca30
``meq_top/meq_top_slow.spef``           f5ed6d214ed94f518586a153b365fe4cabf8d33d34f66b682f0d3fdc8824efcf
``meq_top/meq_top_typical.lib``         778e8b1126572325bb14bc78fffb526ce5fb842005b02875229feedb5908aa7c
``meq_top/meq_top_typical.spef``        c812a4061e2324dc70288caf0f16d48d7c451bb067d9015d330974f40a73b47d
======================================  ================================================================

.. end of the view checksums

Known limits and open items
---------------------------

- The die is 2,806.5 by 1,738.1 um (4,877,852 um2) against the goal of at
  most 4,150,000 um2. Four partitions beside the stack of two alignment
  SRAMs and the gaps that its nets need take more core width than the
  outline rule gives, and the aspect limit then sets the height. The item stays
  open in signoff/pending, and the block is SIGNOFF OPEN at ``meq_top``.
- The SRAMs have typical views only, scaled at the slow and fast corners by
  the standard cells' clock-to-output ratios, so every path through an SRAM
  is an estimate. The views' tables stop at 0.04 ns of input slew while the
  SRAM pins see up to about 0.79 ns at ss, so the SRAMs' setup and
  clock-to-output there are extrapolated.
- The timing view cannot hold the register that the port budgets count from.
  The modem top adds the reference arrivals above, which hold only for this
  layout.
- The timing views' setup arcs on the reset pins do not hold the 5 ns
  bound, so the modem top checks no reset pin against a clock (see Resets).
  The bound is closed inside the block, where flat timing reads 1.107 ns of
  slack at ss.
- The register that the budgets count from depends on what the timer sees.
  In the flat design it is a partition register, while the top's hand-off
  SDC names a register of the top, whose mean leaves out the partitions. At
  ss the hand-off SDC's core_clk register arrives 0.059 / 0.065 ns (early /
  late) after the flat reference register and 0.062 ns after the flat mean,
  and 0.022 / 0.025 ns at ff (see Port budgets).
- A checksum shows only that a view is the same file as the release's. A
  view that was rebuilt with another version of the router or of KLayout
  differs at least in its version line, and its sums cannot tell whether it
  is equivalent.
- Not checked here are the GDS against the abstract (the sign-off's DRC and
  LVS read the level's own GDS, not the written copy), the written SDC
  against the project's constraints beyond the timing figures, and the views
  in any tool but OpenROAD's router and OpenSTA.
