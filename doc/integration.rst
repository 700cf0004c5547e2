Moundridge-EQ integration notes
===============================

The modem top integrates ``meq_top`` as one hard block. Inside it,
``meq_stream`` is placed four times (``g_stream[0..3].u_stream``) beside the
ten SRAMs. Both levels are handed over as views of their routed layouts,
which ``make handoff`` writes into build/handoff/LEVEL/ without running any
layout stage again. The ports and registers are those of the interface
specification (doc/interface.rst), and the clocks, resets and modes those of
the specification (doc/spec.rst).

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
clock insertion inside the level is part of each arc. ``set_driving_cell``
is left out, since the timing model would otherwise count the driving cell
of the clock port into every arc. ``scan_en`` is left free in the views so
that the scan inputs keep their setup and hold arcs. The views of
``meq_top`` are written on the views of ``meq_stream`` for the same corner.

Note that the timing model leaves out path exceptions that name ``-to`` or
``-through`` points, which at ``meq_top`` are the bounds of the lanes'
clock crossings. These lie inside the block, and the view can only be
tighter than the layout on their account.

Clocks and modes
----------------

Periods and uncertainties are those of the specification's clock table, and
the SDC files carry them.

=============  ===============================================  ============================
Clock          Ports timed against it                           Relation
=============  ===============================================  ============================
``core_clk``   ``tx_*``, ``samp_*``, ``soft_*``, scan ports     main clock
``ctl_clk``    ``s_axi_*``                                      edge-aligned with core_clk at
                                                                half its rate, timed with it
``rx_clk0-2``  ``rx_dataN``, ``rx_markN``, ``rx_skipN``         asynchronous to all others
=============  ===============================================  ============================

In the func mode the receive lanes are timed against the ``rx_clkN`` pin,
with no reference to the tree inside. Every other port budget counts from the register clock
pin that stands at the mean clock arrival of its clock, which the SDC names
with ``-reference_pin``. The reset ports are asynchronous and enter through
reset synchronizers. They are bounded at 5 ns from the pin and carry no hold
check. Inside ``meq_stream`` only ``core_clk`` exists, and every port of the
partition is budgeted against it.

=======  ==========================================  =====================================
Mode     Conditions                                  Clocks
=======  ==========================================  =====================================
func     ``test_mode`` 0, ``scan_en`` 0              as in the clock table
shift    ``test_mode`` 1, ``scan_en`` 1, every       all five at 40 ns from the tester, in
         reset port held inactive                    phase at the pins
=======  ==========================================  =====================================

Both SDC files are written by the timer from the project's constraints
(constraints/LEVEL.MODE.sdc) on the routed layout at the slow corner, so
they need none of the project's scripts. The reason for each timing
exception stands beside it in the project's constraints, not in the written
files. The timing views cover the func mode only. The shift mode is timed on
the netlist with ``LEVEL.shift.sdc``.

Power
-----

``VDD`` and ``VSS`` are the only supplies. Their pins are met5 straps at a
27.2 um pitch. In the abstract of ``meq_top`` the pins hold the top's
own straps, the straps over its SRAMs, the bridges that run straps out to
the core's west and east edges, and the partitions' supply pins. The
modem top must feed the straps at those two edges, where the architecture
feeds them. ``make signoff`` checks the static drop of each level with that
feed against its 1.5% share of the specification's 3%.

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

Checks
------

``make handoff-check`` reads the views as an integrator does, one level and
corner per session. The router reads each abstract among the kit's LEFs,
the timing view of the corner and the netlist, and fails unless all three
have the same pins (the netlist with supply pins is read once, at the slow
corner). The timer links each level's netlist, reads its SPEF and its
functional SDC, and fails on a loaded net without parasitics or on an
unconstrained endpoint. It times ``meq_top`` on the partition's views. The
slack it prints is for comparison only, since the sign-off judges timing on
its own extraction. ``make handoff-check-bad`` shows each of these probes
failing on a damaged copy of one of the partition's views.

Not checked here: the GDS against the abstract (the sign-off's DRC and LVS
read the level's GDS, not the written copy), the written SDC against the
project's constraints beyond the timing figures, and the views in any tool
but OpenROAD's router and OpenSTA.
