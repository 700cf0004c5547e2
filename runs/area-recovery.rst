Area recovery on the split arrangement
======================================

Release 1.0 left slack in its outline: the partitions at 65% beside their
banks with no overflow over the real tracks, 61 um gaps beside the stacked
SRAMs, 25 um channels between the partitions of each pair, and a north band of
100 um. This record takes it out on the same arrangement and the same frozen
RTL, and closes three weaknesses of 1.0 on the way: clock nets that lost their
double spacing, the thin core_clk skew margin, and one antenna net in the
router's own check.

The partition
-------------

Each density was laid out alone, from placement to the final stage, on the
scripts of commit fa9faca with only ``STREAM_UTIL`` (flow/floorplan.py) and the
partition's ``PLACE_DENSITY`` changed. Placed density is the placed cells over
the core beside the bank, its channel and its column, as the floorplan check
measures it. Slack is the flow's own at ss (func mode, 5% derates, the
uncertainty, ideal clocks when placed). Hold buffers are those of the clock
tree and global-route stages. Overflow counts tracks over the global
router's adjusted capacity and, from ``scripts/real_overflow.tcl``, over the
real tracks.

=======  ========  ======  =======  =======  ===============  =========  =======  ========
Pitches  Core      Placed  Place    Placed   Overflow,        Router     Routed   Hold
         height    density density  setup    adjusted / real  violations setup    buffers
=======  ========  ======  =======  =======  ===============  =========  =======  ========
41       1,115.2   63.1%   0.62     +0.474   417 / 0          0          +0.404   73 + 11
38       1,033.6   71.0%   0.76     +0.363   510 / 0          0          +0.184   94 + 17
37       1,006.4   74.4%   0.80     +0.292   646 / 0          0          +0.396   103 + 4
36       979.2     78.2%   0.84     +0.479   205 / 0          0          +0.258   97 + 18
35       952.0     81.8%   0.88     +0.183   126 / 0          0          +0.220   86 + 4
34       924.8     86.3%   0.92     +0.391   459 / 0          0          +0.120   98 + 5
33       897.6     90.7%   0.96     +0.069   666 / 0          0          +0.072   107 + 2
32       870.4     96.4%   0.99     +0.163   5,586 / --       --         --       --
=======  ========  ======  =======  =======  ===============  =========  =======  ========

Row 41 is release 1.0's partition, laid out again. At 32 pitches the global
route stopped with congestion over its adjusted capacity (the flow fails it
there), so the partition's limit lies between 90.7% and 96.4% placed. Every
placed slack is well inside the 5% of the period (-0.47 ns) that the
placement target allows. The overflow over the adjusted capacity does not
grow with density; it follows where the multipliers land against the bank
more than how full the rows are. The scan chains stay at 1,228, 1,228 and
1,227 flops at every density.

.. image:: area-recovery/partition-densities.png

The picture shows the placed partitions from 41 pitches on the left to 32 on
the right, drawn by ``make picture LEVEL=meq_stream`` in each run and put
side by side with ImageMagick's montage.

The top's height is set by its aspect limit once its width is fixed by the
south band, so every partition from 33 to 38 pitches gives the same die. The
partition was taken at 36 pitches: about 12 points under the measured limit,
which leaves room for the repairs of later runs, with the height it frees
given to the middle band. The specification's Floorplan section holds the
rule (81% of the core beside the bank by the floorplan's estimate of routed
cells, 78.2% placed) in place of the 65%.

What the top reads from the partition, against release 1.0:

====================================  =======================  =======================
Figure                                Release 1.0              Release 1.1
====================================  =======================  =======================
die                                   547.4 x 1,142.4 um       547.4 x 1,006.4 um
port budgets                          met, same constraints    met, same constraints
clock entry to registers, ss          1.23 to 1.51 ns          1.46 to 1.76 ns
clock entry to registers, ff          0.45 to 0.54 ns          0.52 to 0.63 ns
scan chains                           1,228 / 1,228 / 1,227    1,228 / 1,228 / 1,227
met5 straps, pitch and offset         27.2 / 13.6 um           27.2 / 13.6 um
====================================  =======================  =======================

The partition's own clock tree is 0.23 ns deeper in the denser layout. The
top's tree is built on the new timing views, so it balances against the new
entry delay (see Clock balance below).

The top
-------

The floorplan (flow/floorplan.py, commit 83dc54b) places the partitions and
the stack from the west edge, as close as the strap clearance allows, and
then raises the height to the aspect limit. All figures below are of that
layout, whose final DEFs a build from an empty folder repeats byte for byte.

The gaps beside the stack carry every net that must pass its upper SRAM:
``scripts/pass_nets.tcl`` counts 152 on the placed top (all 111 signal nets
of the lower SRAM and the 41 nets of the upper one's read port, which faces
down into the space between the two) and 154 after the clock tree, which
feeds the stack's clock pins from three nets. At the global router's adjusted
capacity (65% of the met2 tracks, 90% of the met4 tracks, less two met4
straps per 27.14 um) a gap holds 2.28 tracks per um, so each gap needs
33.4 um. The partitions' edges must keep 3 um from the centres of the met4
straps, and the nearest places that do so leave both gaps at 35.9 um. The
partitions of each pair stand 9.2 um apart. Their facing met5 straps are
joined directly (flow/common/pdn_bridge.tcl), since no strap of the top fits
between them; the first floorplan with such pairs left partition 0 cut off
from the grid until the bridge joined pin to pin.

The test ports moved off the south edge, which now has no channel. They face
the middle band, whose wires reach every partition's north edge: test_mode,
scan_en and the chains of partitions 0 and 1 and top chains 0 and 1 on the
west edge below the AXI4-Lite pins, the chains of partitions 2 and 3 and top
chains 2 and 3 on the east edge.

The north band's own cells came to 6,356 um2 in release 1.0, under 5 um of
band at the top's placement density. Its height is set by the wires that run
along it to the spaces between the north row's SRAMs: the 37 pins of a lane
group, which stand 2.76 um apart over an SRAM, and the 47 port-0 nets of that
SRAM, about 84 nets at its edge, which need 29 um at the adjusted capacity of
met1 and met3. The band was first set to 60 um (66 um after the SRAMs'
grid). On that layout the sign-off's antenna check failed one net: an input
of the odd history SRAM (``din0[18]``) was routed from its driver west of the
SRAM up over the die margin and back, and its 102 um of met4 reached a side
ratio of 2,812 at the SRAM pin against 400. The router's own check passed it
(662.9 against 2,956.4), since it credits the driver's diffusion, which the
sign-off's check does not. At 80 um (80.2 um after the grid) the sign-off's
antenna check passes, and so it does at 100 um, but there the middle band
came to 184 um and one clock net had 3.6% of its wire at single spacing. The
band is 80 um, and the middle band takes the rest of the height, 205 um
against 130 um in 1.0.

==================================  =====================  =====================
Figure                              Release 1.0            Release 1.1
==================================  =====================  =====================
die (um)                            2,894.3 x 1,827.8      2,806.5 x 1,738.1
die area (um2), width over height   5,290,354, 1.584       4,877,852, 1.615
gaps beside the stack (um)          61 and 63              35.9 and 35.9
channels between paired partitions  25 um                  9.2 um
north band / middle band (um)       100 / 138              80 / 205
global-route overflow, adjusted     15,321                 2,272
overflow over the real tracks       2                      0
clock nets whose rule the global    97                     0
router dropped
core_clk skew / insertion, ss       0.567 / 3.714 ns       0.285 / 3.480 ns
==================================  =====================  =====================

``make grt-judge`` on the same layout at global route: the congestion map
shows the adjusted overflow west of centre in the middle band, under the
history SRAM that the regressor's arbiter reads, and a few gcells along both
gaps and beside the history SRAMs; nothing overflows the real tracks. The
judge's flat timing on placement parasitics found 153 drivers without
parasitics in its estimated export and fails for that reason, so its slack
(+0.459 ns setup at ss, +0.132 ns hold at ff) is indicative only; the flat
timing on extracted parasitics of the routed levels passes (below). Its other
figures: core_clk skew 0.442 ns on estimates, Gray buses at most 0.915 ns
from launch to the first stage with 0.047 ns of skew, rx_clk insertion 1.26,
1.17 and 1.00 ns, hold buffers 1.052% and 0.376%, the longest
alignment-SRAM net 1,049 um and the longest Gray net 86 um, and 154 nets past
the stack's upper SRAM.

.. image:: area-recovery/top-congestion.png

Clock spacing rule
------------------

The clock trees' upper nets carry the tree builder's double-spacing rule. In
release 1.0 the global router dropped it on 97 nets to fit the 130 um middle
band. On the new layout the 205 um band leaves the global router room, and
it drops none. The detailed router still wrote long stretches of single
spacing where the middle band's logic crowded the trees: in the first
complete runs of the new outline 3 to 11 nets had stretches of single spacing
away from their pins, up to 27 um long. The cause was crowding at the clock buffers and at the
cells round them, so the flow now pads every cell on a net with the rule by
two sites once the tree is built (flow/common/post_cts.tcl), and pads the
top's cells by two sites in global placement and one in detailed placement
(flow/meq_top/config.mk). Two other tries did not help and were dropped:
routing the clock nets first in detailed routing left the same tapers, and
routing them again on the finished layout, alone or with their neighbours,
moved the tapers without removing them.

The check (``make clock-rules``, scripts/clock_rule.py) reads the final DEFs
and the router's logs of every stage that routes globally. A taper within
one cell row of its own net's cell pins, or within the 5 um macro halo of
its macro pins and ports, is pin access. The check fails on any net whose
rule the global router dropped and on any net with more than 2% of its wire
away from its pins at single spacing, and lists every such stretch. On the
released layouts no net is dropped and none loses its rule. The short
tapers that the router leaves at layer changes and via landings are listed:
at the partition 5 runs on core_clk (8.71 um, 0.89% of its wire), at the top
6 runs on 4 nets (0.56 um, at most 0.05% of a net's wire).

Clock balance
-------------

The core_clk skew over every sink of both levels at ss, on parasitics
extracted with the kit's maximum rules, is 0.285 ns against 0.6 ns (0.567 ns
in release 1.0). The latest sink is a register of the top's combiner in the
middle band (``u_combiner/soft_i[11]``, 3.480 ns); the earliest is the tap
bank's read clock in partition 3 (3.195 ns), the partition's earliest sink
by its own view. The partitions' deeper trees bring their sinks 0.23 ns later,
and the lower die shortens the top's branches to the north band, whose
lane-1 deframer set the latest arrival in release 1.0. At ff the skew is
0.088 ns. ctl_clk against core_clk at the crossings is 0.105 ns at ss, under
the ECO stage's 0.15 ns aim, so the stage resized nothing.

Antennas
--------

The router's own antenna check after detailed routing and in the ECO stage
finds no violation at either level (``antenna violations 0 before, 0 after``
in both ECO reports). The net of release 1.0, ``part_tap_wdata[62]``, ran its
met2 in the 25 um channel between partitions 1 and 0 with no row near for a
diode; that channel is gone.

The sign-off's antenna check passes both levels of the released layout. The
two checks judge differently, as the north band's first layout showed: the
router credits the driver's diffusion and the gates of every load on the net,
while the sign-off's check takes each gate alone and credits no diffusion,
so the router's repair cannot see a net that only the sign-off fails. No own
check closes that gap; the sign-off's antenna check is the one that decides.

Violations by class
-------------------

Before is the first complete layout of the new outline (gaps of 30 um, no
padding, commit fa9faca with the floorplan changes), after is the released
layout.

==========================  ===========================  ===========================  ==============================
Class                       Before                       After                        Fix
==========================  ===========================  ===========================  ==============================
supply grid                 VDD and VSS of partition 0   connected                    pdn_bridge.tcl joins the met5
                            cut off (PSM-0069)                                        straps of paired partitions
                                                                                      pin to pin
gaps beside the stack       30 um, adjusted overflow     35.9 um, a few gcells at     gaps sized for the 152 passing
                            along both gaps              the west gap                 nets at the adjusted capacity
clock rule, global route    0 nets dropped               0 nets dropped               the taller middle band
clock rule, detailed route  7 nets with tapers up to     0 nets over 2%, at most      padding of the trees' cells
                            12 um away from pins         0.89% of a net's wire        and of the top's cells
antennas, sign-off check    1 net at the north band of   0                            north band 80 um
                            60 um (side ratio 2,812)
router violations           0                            0                            none needed
antennas, router's check    0                            0                            none needed
setup / hold at ss, flow    +1.49 / +0.142 ns (top)      +1.19 / +0.147 ns (top)      none needed
==========================  ===========================  ===========================  ==============================

The ECO stage ran on both routed levels and found nothing to repair: no
slack, slew, load or fanout miss on either corner's extracted parasitics, and
the ctl_clk and core_clk arrivals within its aim. Its reports are in
build/LEVEL/reports/sky130hd/LEVEL/base/5_4_eco.rpt.
