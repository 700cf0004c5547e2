Placement at TAPS 18
====================

Both levels were placed at full size at TAPS 18, functional mode, slow corner
(ss_100C_1v60), ideal clocks, 5% derates and the specification's uncertainty,
as the floorplan check times them.

=====  ========  ==========  ==============  ===========  ==========================
Run    Commit    Level       Synthesized     core_clk     Worst path
                             cells           WNS / TNS
=====  ========  ==========  ==============  ===========  ==========================
2      ec26995   meq_stream  19,205          -0.10/-0.15  filter tap operand to
                                                          product register
2      ec26995   meq_top     9,771           -2.31/-32.2  history arbiter: grant to
                                                          SRAM address, 17 cells
3      7969b64   meq_top     9,771           -0.87/-5.48  combiner pair sum, a
                                                          14-bit ripple adder
4      39d0916   meq_top     11,048          +0.10/0.00
5      4d2b9fb   meq_top     11,187          +0.19/0.00   (a shared reset tree at
                                                          -0.53 before, see below)
=====  ========  ==========  ==============  ===========  ==========================

Run 2 had closed the earlier -4.86 ns, which came from the partition's
timing view: written from the placed database without a clock tree, it gave
21 ns of insertion and 28 ns clock-to-output on the scan outputs. The view is
now written with a clock tree built in its own session.

In run 2 the history arbiter decided its round-robin grant and muxed the
SRAM addresses in one cycle. The grant is now registered and the addresses
follow a cycle later, and the alignment read moved one cycle earlier so that
a register follows the forwarding mux (run 3). Run 3's worst path was a
14-bit adder in the combiner built as a chain of full adders, 0.77 ns a bit
at this corner, because synthesis judged by its own wire estimate that the
chain met the clock. Building the top for speed (run 4) adds 1,277 cells at
the top and leaves +0.10 ns.

After the arbiter's index was rewritten (commit 14df0d6), the top placed at
-0.53 ns on the recovery path from the shared core reset synchronizer through
a tree of ten buffers into the partitions' reset pins, timed against the
partitions' views. Run 5 gives each partition its own reset synchronizer
beside its pins and places at +0.19 ns.

Run 4 in figures: utilization 0.548 at meq_stream (cells over the core left
free by the tap bank) and 0.561 at the top (cells of all levels and the ten
SRAMs over a core of 3,011 x 1,882 um); 142,298 placed cells over all levels,
taps and repair buffers included; scan chains of 1,228, 1,228 and 1,227 flops
in each partition and 964, 964, 964 and 961 at the top. Other clocks at the
top: ctl_clk +3.0 ns, rx_clk0 to rx_clk2 +3.5 ns. The early sign-off check
passed its five checks at both levels (SIGNOFF PARTIAL, its best verdict).

Not run: hold, the shift mode's timing, the clock tree and everything after
it. These figures rest on the SRAMs' typical-only timing views with a 10%
derate, so they are estimates.
