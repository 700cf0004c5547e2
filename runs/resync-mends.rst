Alignment, resynchronization and history mends
==============================================

Release 1.5 (commit c84c8be) had three faults in the RTL of the top, all
around a lane or the local timing starting over. Each was mended at its
cause, and the top-level testbench gained a case for each that fails on the
release 1.5 RTL and passes on the mended RTL. The partition's RTL and layout
are unchanged.

Late lock
---------

Rule (specification, Alignment and combining): a source takes part in the
sum of symbol n when it is locked (the local sum: synchronized), its entry of
symbol n was written since then and not overwritten, and the entry's index
bits equal n[9:8].

Fault: ``meq_align`` kept a live flag per source that only a read of symbol 0
finding that source's symbol-0 entry written could set. A lane that locked on
the first mark but wrote symbol 0 after its read stayed out of every sum until
the next superframe's read of symbol 0, whatever its later entries.

Mend: the flag is gone. Every source, the local sum too, counts its in-order
writes since it locked (9 bits, saturating at 256) and takes part when the
read address lies below the count or the entry is forwarded from a counted
write in the read's own cycle, with the index bits checked as before.

Test (run ``+test=late +seed=5 +then=latelock``, the second test after the
late run's own): lanes 0 and 2 20 core cycles behind the peers' transmit
pins, lane 1 157 cycles, read delay 10 raised to 14 in frame 30; then, after a
core reset, the same start with lane 1's delay dropping to 120 cycles. The
bench notes when the word completing each lane-1 partial sum is sampled at
the pins and requires every read whose word was there 8 cycles before it to be
summed with the reference value, and no read to be summed before its word
arrived. On the release 1.5 RTL::

  late lock: symbol 72 read in cycle 17038 (frame 32, read delay 14) is not
  summed, though lane 1's word was at the pins 65 cycles before the read

and the same for every later read (673 errors). On the mended RTL the run
passes: 350 reads summed after the read-delay rise and 314 after the
lane-delay drop, the first in frames 32 and 40.

Last read of the old timing
---------------------------

Rule (specification, Frame timing): around a resynchronization whose
``samp_sync`` is at the pins in cycle s, reads of the old timing continue up
to cycle s+2 and their soft outputs follow up to s+7.

Fault: the local sum's lock was ``synced & ~resync``, and ``resync`` is high
in s+2, so the read issued there was never summed.

Mend: the local count clears at the end of the resync cycle, after the old
timing's last read. A partial sum that arrives in that cycle is an old one
that the new timing would label symbol 1,021, so it is no longer written into
the local buffer. The combiner took the error's tag at each read of a frame's
first symbol, and the new timing's first read, four cycles after the old
timing's last one, overwrote it before the old error left; the tag now passes
to a second register three cycles after the read.

Test (run ``+test=resets +seed=6 +then=resyncread ...``): read delay 8, every
lane and the local sum in time, a resynchronization at each old phase 1 to 16
of frame 0; cycles s-1 to s+7 are checked against the old timing, every old
read up to s+2 summed with its reference value and nothing else output. On
the release 1.5 RTL::

  resync: soft_valid low in cycle s+7 for symbol 992, read by the old timing
  in cycle s+2

and the same for symbols 993 to 995 (4 errors). On the mended RTL it passes,
with 4 old reads checked in s, 3 in s+1 and 4 in s+2.

History overwritten under a passed error
----------------------------------------

Rule: delayed LMS pairs each error with its own symbol's samples (Update).

Fault: the history address was the symbol index, which a resynchronization
restarts at 0, so the new timing wrote its first symbols over entries that an
error already past its age check still needed, and the burst read later took
the new timing's samples.

Mend, in ``meq_regressor`` only: symbol n is kept in slot (n + B) mod 1,024
with B a multiple of 4 that moves at each resynchronization to the first slot
after the newest one written, and a passed error goes to its partition with
its slot's tag, so its burst reads its own timing's slots whenever it runs.
The oldest entry a passed error needs lies at least 244 slots ahead of the
next timing's first slot (1,037 core cycles after one resynchronization, at
least 244 even with one at every symbol), against at most 153 cycles from the
check to the burst's last read. The specification's Update and History
sections state the behaviour and the margin.

Test (run ``+test=ages +seed=10 +then=resyncerror``): read delay 11,
MU_SHIFT 6, ADAPT_EN 0x8, the peers' parts set so that the only non-zero
error of stream 3 is that of symbol 0 of superframe 1, read in cycle R, and
the samples restarting with new values at R+offset; adaptation is then
stopped and the 18 taps of stream 3 read back. At R+4 (twice, once with the
error of symbol 1,020 queued ahead) the taps must be those updated with the
error's own samples; at R-2 to R+3 and R+6 to R+20 unchanged taps are also
accepted. On the release 1.5 RTL::

  resyncerror: error of symbol 0 with a resynchronization in R+4 applied with
  the new first symbol's samples, expected applied with its own samples
  tap 0 of stream 3 reads 0464fd62, expected 03f2fd7a

with both R+4 trials and those at R+6 and R+8 failing (12 errors). On the
mended RTL the error is applied with its own samples at R+4, R+6, R+8, R+12
and R+20, and is not applied at R-2 to R+3, where it reaches the regressor
after the resynchronization and is dropped by the age check.

Unit benches
------------

The core unit bench (tests/unit/core) had both old alignment rules in its
model; it now follows the specification and gains cases late_first,
resync_p4, resync_p8, resync_p12 and resync_d64, all failing on the release
1.5 RTL and passing now (32 runs, 0 failed). The regressor unit bench
(tests/unit/top) keeps five errors passed from one cycle before the sync
sample up to the resync cycle, on all four streams, and checks their bursts
against the old timing's words; on the release 1.5 regressor it fails with
15,327 errors on seed 1.

Bench size
----------

The sign-off allows twelve bench runs, so the three cases run as second tests
(``+then=NAME``) of the late, resets and ages runs, after a core reset and a
restart of the bench's expectations; each host run's own part passes on the
release 1.5 RTL and its failures all come from the added case. The twelve
runs take 13.1 s together (limit 40 s); the bench-bad cases (11 of 11) pass.
Weaknesses: the hosted resyncread and resyncerror draw their lane settings
after the host has run, so a change of the host changes them; the restart
puts back a fixed list of bench settings; a lane reset while a PHY still
holds old words, the third form of the late-lock fault, has no case; the
lower end of the framing (reads whose lane-1 word came 1 to 7 cycles before
them) is not checked; the unapplied errors at R-2 to R+3 are not told apart
from the zero errors in DROP3.
