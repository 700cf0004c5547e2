Floorplan attempts toward the outline goal
==========================================

The specification's limits hold the top's die to at most 4,150,000 um2 at a
width over height of 1.58 to 1.62. The outline rule behind that goal puts the
standard cells of all levels after scan (1,029,308 um2) at 55% of the top's
core less its ten SRAMs (2,094,777 um2), which gives a core of 3,966,246 um2,
2,519 x 1,575 um, and a die of about 2,563 x 1,618 um. The first full pass was
routed on 3,058.5 x 1,928.5 um (5.90 mm2). Three arrangements were tried; two
were laid out to global route and one was excluded by arithmetic. The RTL
was the frozen one of commit 4d2b9fb throughout.

The partition
-------------

Every attempt uses the same partition. Its width is fixed by the tap bank
(479.78 um), the 40 um column east of it and two margins of 13.8 um, so the
die is at least 547.4 um wide. Its core height is the least whole number of
met5 pitches (27.2 um) that keeps its routed cells within about 65% of the
core beside the bank, the bank's channel and its column. With the routed
cells taken as 1.067 times the scan netlist's area (234,638 over 219,971 um2
in the first full pass), 41 pitches give a core of 519.8 x 1,115.2 um and a
die of 547.4 x 1,142.4 um (625,350 um2), 54.4 um shorter than before. It
placed at 63.1% beside the bank and routed at 65.1% (routed cells 234,571 um2),
with 417 tracks of global-route overflow over the adjusted capacity (447
before) and none over the real one.

The plan's partition of about 535 x 1,145 um is 12.4 um too narrow for the
bank and its column. Its other figures hold: about 0.6 mm2 a partition, 2.50
mm2 for four, 1.33 mm2 of top SRAMs and 0.42 mm2 for the top's routed cells
at 45%, 4.25 mm2 before any channel against a core of 3.97 mm2.

Why 4.15 mm2 cannot be reached
------------------------------

Every arrangement with the four partitions side by side in one band needs at
least four partition widths and the narrowest SRAM stack between them:
4 x 547.4 + 479.78 + 2 x 20 = 2,709 um of core width, against the 2,519 um of
the rule's core. At 1.62 such a die is at least 2,753 x 1,699 um (4.68 mm2)
before the north band, the SRAM row and the 120 um band are counted. An
arrangement with the partitions in columns needs the height of two
partitions plus a centre column for the six SRAMs, which is larger still
(attempt 2).

Attempts
--------

The floorplan script of commit 57254bf writes both laid-out arrangements
(``ARRANGEMENT`` in flow/floorplan.py). Each top was placed on the placed
partition's views, taken through the clock trees and global routing, and
judged with ``make grt-judge``: clock trees, Gray buses and flat timing on
placement parasitics, hold buffers after the repairs of the clock-tree and
global-route stages, lengths of the Gray and SRAM nets, the congestion map,
and a second global route against the real tracks (``scripts/real_overflow.tcl``).

=====================================  ===================  ===================  ===================
Figure                                 1, stacked           2, two columns       3, split
=====================================  ===================  ===================  ===================
die (um)                               3,056.7 x 1,893.1    3,071 x 1,896        2,894.3 x 1,827.8
die area (um2), width over height      5,786,700, 1.615     about 5,821,000      5,290,354, 1.584
band clear of macros (um)              219                  (arithmetic only)    138
global-route overflow, adjusted        4,451                                     15,263
tracks (met1, met2, met3, met4)        (736, 3,157, 258,                         (11,017, 2,020,
                                       300)                                      1,938, 288)
overflow over the real tracks          0                                         0
worst setup at ss after global route   +0.50 ns                                  +0.92 ns
flat timing on placement parasitics,   +0.279 / -0.143 ns                        +0.535 / -0.124 ns
ss setup / hold before routing repair
core_clk skew, estimated (ns)          0.952                                     0.914
rx_clk0..2 insertion at ss (ns)        0.993, 0.944, 1.235                       1.150, 1.179, 1.713
Gray buses, launch to first stage /    0.896 / 0.053 ns                          0.898 / 0.046 ns
skew at ss
hold buffers, top / partition          0.715% / 0.286%                           1.167% / 0.286%
longest alignment-SRAM net (um)        1,123                                     1,082
longest history-SRAM net (um)          650                                       825
SRAM nets, total length (um)           65,000                                    96,600
longest Gray net (um)                  69                                        80
=====================================  ===================  ===================  ===================

The first-full-pass layout, for comparison, had 11,176 tracks of overflow
over the adjusted capacity and routed with no violation.

Attempt 1, stacked
  The routed arrangement with the shorter partition: the four alignment
  SRAMs in a north row in pin order, the history stack between partitions 1
  and 3. The south band needs 4 x 547.4 + 683.1 + 2 x 30 + 2 x 40 = 3,013 um
  of core width, so the die stays width-bound. At 1.615 its height drops by
  35 um and the area by 1.9%, to 5.79 mm2, and the middle band grows to 219
  um. Its overflow sits in the 39 um channel west of the history stack and in
  the middle band by lane 1's alignment SRAM (runs/floorplan/stacked-congestion.png,
  runs/floorplan/stacked-placed.png).

Attempt 2, two columns
  Partitions in two columns of two, with the six SRAMs and the top's logic in
  a centre column. The narrowest centre holds the SRAMs in two sub-columns of
  three: 2 x 683.1 + 60 = 1,426 um wide and 416.54 + 2 x 397.5 + 2 x 60 + 100 =
  1,432 um tall. With 120 um bands on both sides and each partition reshaped
  to keep 65% beside its bank at the height that half the core gives, the
  smallest die at 1.58 to 1.62 is about 3,071 x 1,896 um (5.82 mm2), with
  partitions of about 681 x 916 um. It is larger than both others and was not
  laid out.

Attempt 3, split
  Lane 0's alignment SRAM, the two history SRAMs and lane 2's alignment SRAM
  form the north row, all mirrored so that port 0 faces the north band. Lane
  1's and the local alignment SRAMs stack at the foot of the south band
  between partitions 1 and 3, the upper one mirrored, both read ports facing
  the 60 um gap. The south band then needs 4 x 547.4 + 479.78 + 140 = 2,809 um
  and the north row 2,326 um plus gaps, so the die becomes height-bound: 1,129
  um of partition, the 130 um middle band, the 416.54 um history SRAMs and the
  100 um north band. At 1.584 it is 2,894.3 x 1,827.8 um, 10.3% under the
  first pass. The space above the stack joins the middle band and takes the
  combiner (runs/floorplan/split-placed.png).

The split arrangement's overflow over the adjusted capacity lies in the middle
band under the west history SRAM and east of the north row's centre gap
(runs/floorplan/split-congestion.png). There, lane 1's logic (10,043 of its
14,381 um2), the register file (7,457 of 17,760 um2) and lane 1's framer meet
between their pins, lane 1's alignment SRAM in the stack and the partitions'
tap ports. Three changes were tried on it, each at global route:

==============================================  ===========  ========  ============  ========
Split arrangement                               die (mm2)    overflow  setup at ss   routed
==============================================  ===========  ========  ============  ========
middle band 130 um                              5.290        15,263    +0.92 ns      0 violations
middle band 130 um, placement density 0.45      5.290        16,105    +1.39 ns
middle band 130 um, lanes and register file     5.290        19,345    stopped
held under their pins (fences)
middle band 170 um                              5.519        4,350     +1.17 ns      0 violations
middle band 170 um, fences                      5.519        5,361     -3.46 ns
middle band 185 um                              5.611        3,618     +0.61 ns
middle band 200 um                              5.697        1,465     +1.41 ns
==============================================  ===========  ========  ============  ========

A lower placement density did not spread the cluster. The fences moved it,
but did not ease the band, and at 170 um they took the worst setup slack after
global route from +1.17 to -3.46 ns; they were dropped.
Only a taller middle band lowers the overflow over the adjusted capacity, and
each 10 um of band costs about 0.6% of die area. Over the real tracks, the
130 um band has no overflow, and its detailed routing ended with no violation
after five passes (10,064 violations in the first). The global router dropped
the double-spacing rule of 80 clock nets in that band to fit them (33 in the
first full pass).

Release
-------

The split arrangement with the 130 um middle band is the smallest that
routes and met timing at placement (core_clk +1.78 ns placed, +0.92 ns after
global route), so it was taken to sign-off: 2,894.3 x 1,827.8 um, 5,290,354
um2, 27.5% over the goal. What limits it is the partition's width beside the
stack in the south band and, for the height, the 65% partition, the 120 um
band and the history SRAMs' height in the north row. The goal stays open in
signoff/pending with this figure.

Not run
-------

The stacked arrangement and the split arrangement's variants were not routed
in detail, except for the middle bands of 130 and 170 um. Attempt 2 was not
laid out. Figures after global route are on placement parasitics, so the
clock skews above are estimates; the routed figures of the released layout
are in runs/outline-closure.rst.
