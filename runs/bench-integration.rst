First runs of the top-level testbench
=====================================

The testbench, written from the specification, was first run on the whole
RTL at TAPS 18 (commit a7c2db7). Seven of ten runs passed.

======================  =======  =======================================================
Run                     Before   Cause
======================  =======  =======================================================
regs                    fail     a tap write in the first cycle after a core reset got
                                 OKAY and kept its value
resets (random start)   fail     tap writes never answered after bring-up
fresh                   fail     symbols 184 to 212 summed with ``soft_valid`` high from
                                 entries that lane 1 had not yet written
others (7)              pass
======================  =======  =======================================================

The first two had one cause. The update unit's clear flag and its other gated
flops sit behind the unit's clock gate, which was closed during reset. A
reset that is low from time zero has no falling edge, so those flops kept
their start values: the taps counted as cleared at once, and from a random
start a tap access never reached a pass boundary. The gate-enable flops of the
filter and the update unit now reset to 1, so the gates are open during reset.
A reset without a clock still clears every flop asynchronously.

The third was a gap in the specification. In the first 256 symbols after a
lane locks, an entry written before locking (at power-up or in an earlier
lock) can carry index bits that match, and the live rule did not exclude it.
Each lane now counts its writes since locking, and an entry takes part only if
it was written since then. The specification was changed to say so.

After the fixes (commit efb219a) all ten runs pass, and the six runs that
reset or sweep also pass from random start states under eight more seeds.
The sign-off command's bench and coverage checks then passed on the top level
(17 of 17 runs and items, coverage over 90%).

Tap writes during adaptation and the release edge of every reset
================================================================

Two scenarios were added to the testbench, both written from the
specification's rules for tap accesses and for the lane and core resets.

``test=overlap`` adapts streams 0 to 2 on errors that the peers send one at
a time, so that every pass applies exactly one error and the bench knows
every tap between passes. For each of 48 trials a stream, a tap write starts
at offsets of -4 to 43 core cycles from the error word's arrival at the pins
and lands before, during or after the pass. A write that meets a pass is
answered later than one that does not (17 core cycles here), so the
response time shows the overlap, and the run fails unless at least 12 writes
a stream were held by a pass and at least 6 were held long enough to have
come before the pass reached their tap. A held write must read back as the
written value at once and after the pass (update, then write), every other
tap as the pass left it, and the partial sums sent on the stream's lane
must follow the written tap register from the write on. A write that was
not held must read as the written value (pass first) or as the written
value less the pass's step (write first).

``test=sweep`` now releases each lane's reset alone at the minimum length
of 320 ns in every pair of four phase bins against core_clk and the lane's
rx_clk, once with a lone mark that must be discarded and once with one that
must be taken, while the other two lanes carry traffic and must stay
locked. After its sweep each lane must relock on the next superframe mark
and take part in the sum from that superframe's first symbol. The core
reset is released, also at 320 ns, until every pair of bins against
core_clk and each of the three rx clocks is covered, and after each release
all three lanes must relock on the first mark and every symbol must be
summed. The bins are counted in the bench, and a bin left out fails the run.
This replaces the eight releases of lane 1 alone.

=====================================  ====================================
Run (TAPS 18)                          Result
=====================================  ====================================
``test=overlap +seed=12``              pass, 27,017 cycles, 1.0 s; 31 of 48
                                       writes a stream held by a pass (22 to
                                       24 before it reached their tap), 9 to
                                       11 before it, 6 to 8 after it;
                                       longest hold 30 cycles
``test=sweep +seed=7``                 pass, 40,815 cycles (21,595 before),
                                       0.8 s; 96 lane releases, all 16 bins
                                       of each lane with the mark discarded
                                       and taken; 16 core releases covering
                                       all 48 bins
``test=overlap`` at TAPS 8, 16, 20     pass; at TAPS 8, 21 of 48 held,
                                       longest hold 20 cycles
``make bench-bad``                     8 of 8 broken expectations fail
=====================================  ====================================

The sign-off command's design, bench, coverage and mutant checks pass at
both levels with the twelve runs. The figures are those of the same checks
on the previous eleven runs at the top (run on a copy of commit c3eb44e) and
of README's table at meq_stream.

==========  =====================  =====================  ==================
Level       Mutants, all/control   Lines, branches        Bench check
==========  =====================  =====================  ==================
meq_top     27 of 30, 18 of 20     98.5%, 97.9%           19 of 19 items,
            (90%, 90%), unchanged  unchanged              92 s (77 s before)
meq_stream  29 of 30, 17 of 20     100%, 99.2%            15 of 15 items,
            (96.7%, 85%)           unchanged              97 s
==========  =====================  =====================  ==================

The survivors are those listed before: 13, 23, 31, 93 and 96 at the top
and 4, 96, 103 and 107 at meq_stream, none of which the new runs can reach
(the deframer's clear also resets ``word_index``, and a write that also
starts a read is answered twice only while the bridge is idle). The gate-
level runs of the sign-off were not made with the new runs.

Each new check was seen to fail on a broken expectation (``+break=`` in
``make bench-bad``): a held write expected as write-then-update, a tap
register expected to keep the pass's value, writes issued before the error
so that none meets a pass, the lane's release edge shifted by one rx_clk
cycle, releases left to fall where they may (4 of 16 bins), and a lane
expected to relock one superframe late.

Weaknesses found on the way. ``make taps`` and its targets ran nothing,
because make looks for no implicit rule for a phony target. The rule is now
a static pattern rule, and the TAPS runs above are its first. The peers'
recovered clocks keep the frequency that they started with, and every test
sets its ppm offsets after the clocks have started, so all lanes have run
at exactly 62.5 MHz (only the lanes test's lane 0, whose clock stops and
restarts, runs at its offset). This is not yet changed. The overlap is shown
from the response time alone: a write counts as coming before the pass
reached its tap when it was held two cycles longer than the taps after it,
which assumes that the pass does not stall after that tap.
