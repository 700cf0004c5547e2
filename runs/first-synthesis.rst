First synthesis and the choice of TAPS
======================================

The partition ``meq_stream`` was synthesized alone at the slow corner
(ss_100C_1v60, typical SRAM view) for each TAPS from 16 to 20, at commit
ebcf3e6, with the top's own logic counted once at TAPS 16 (9,541 cells).

=====  ==============  ==========  =========================
TAPS   meq_stream      registers   all levels (4 x + 9,541)
=====  ==============  ==========  =========================
16     16,150          3,280       74,141
17     18,156          3,567       82,165
18     18,404          3,631       83,157
19     20,526          3,823       91,645
20     20,760          3,887       92,581
=====  ==============  ==========  =========================

From 16 to 17 the filter goes from four to five multiply-accumulates a cycle,
and from 18 to 19 the history burst from 9 to 10 entries, so the count moves
in two steps. TAPS 18 comes nearest the estimate of 85,000 cells (2% under),
and 19 would be 8% over, so TAPS is 18. The top's own logic hardly changes
with TAPS.

These counts come from synthesis with the tool's estimate of wires, before
scan, clock tree and repair.
