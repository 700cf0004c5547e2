First placement of both levels
==============================

Both levels were synthesized and placed at full size at 9.412 ns at commit
df1f869 (TAPS 16, before TAPS was set to 18), with scan flops swapped in after
the floorplan and 16 chains stitched after global placement.

=============  =======  ==========  ===========  ==========  ============
Level          Cells    Synthesis   Placed WNS   Placed TNS  Utilization
                        WNS (ns)    at ss (ns)   (ns)        with macros
=============  =======  ==========  ===========  ==========  ============
meq_stream     16,880   -0.87       -0.12        -0.76       65.7%
meq_top        9,541    -1.89       -4.86        -132        72.7%
=============  =======  ==========  ===========  ==========  ============

meq_stream is within the 5% target (-0.47 ns). At the top the worst path
starts at a lockup latch on rx_clk0 and runs into a core_clk chain: the flow
leaves ``scan_en`` free so that shift paths get hold repair, and so times a
shift-only path against the functional clocks. meq_stream's ``scan_en`` had
no input delay in this run, and re-read with one its scan paths show -3.0 ns
because they were never repaired.

Other faults seen:

* The partition's abstract blocks met5 over its whole area, so the top's met5
  straps stop at the partitions and their supplies are cut off (review
  finding R6 is not met yet at the top).
* Lockup latches are inserted after the supply connection, so their supply
  pins float.
* 225 cells in meq_stream and 773 at the top sit within 5 um of a macro.
* The floorplan check traces only 256 of the 923 flops of top chain 12.

Outlines computed from the synthesized areas: 2,958 x 1,850 um (5.47 mm2)
with 55% of the core for cells after scan plus SRAMs, against 2,623 x
1,639 um for the stated 4.3 mm2, at which cells plus SRAMs would fill 70% of
the core and the south band cannot hold four partitions and the history
stack. The layout keeps the 55% rule (review finding S4).

Not run: functional-mode timing alone, the shift mode, the early sign-off
check, the clock tree and anything after it.
