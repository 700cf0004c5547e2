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
