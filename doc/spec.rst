Moundridge-EQ specification
===========================

Moundridge-EQ is the equalizer of one outdoor unit in a 4x4 line-of-sight
MIMO microwave link. Each of the four units of a link carries one modem chip,
and each chip decodes one of the four streams. The block filters its own
antenna's samples once for every stream, sends three of those partial sums to
the peers that decode those streams, adds the partial sums that the peers send
back for its own stream, slices the result to 4096-QAM and returns the error.
The taps adapt by delayed LMS.

The block is built in sky130hd at 106.25 MHz. It has two levels: the top
``meq_top`` and the hardened partition ``meq_stream``, which is placed four
times. The ports and registers are given in the interface specification
(doc/interface.rst).

Rates and counts
----------------

All rates derive from core_clk (106.25 MHz, 9.412 ns).

============================  ==========================================
Quantity                      Value
============================  ==========================================
symbol                        4.25 core cycles (40 ns, 25 Msym/s)
frame                         4 symbols, exactly 17 core cycles
superframe                    256 frames, 1,024 symbols, 40.96 us
samples                       2 per symbol (T/2), 8 per frame
lane word rate                62.5 Mword/s on rx_clkN
lane payload rate             8 words per frame (50 Mword/s)
taps per filter (``TAPS``)    constant of ``meq_pkg``, 8 to 20
============================  ==========================================

The sample stream is periodic with the frame. Samples arrive at the same 8
frame phases in every frame, never on two adjacent cycles (also across a frame
boundary), so seven gaps are of two cycles and one is of three. The first
sample of a frame is at phase 0. ``samp_sync`` is asserted with the first sample
of superframe symbol 0. The block relies on this pattern and does not check it.

Frame timing
------------

The frame timer starts at the first ``samp_sync`` after a core reset. Phase 0 of
frame 0 is the cycle in which that sample is at the pins. From then on the timer
counts phase (0 to 16), frame (0 to 255) and symbol (0 to 1,023) without
reference to the samples. A later ``samp_sync`` at phase 0 of frame 0 changes
nothing. One anywhere else restarts the timer at frame 0 (a resynchronization):
the history is treated as empty, the local alignment entries as unwritten, and
the transmit framers start a new frame 0.

Until the first ``samp_sync`` the block ignores samples, transmits skip words
and keeps ``soft_valid`` low.

Around a resynchronization whose ``samp_sync`` is at the pins in cycle s, reads
and transmit words of the old timing continue up to cycle s+2. Soft outputs of
those reads follow them as usual, up to cycle s+7. From then on the local
alignment entries count as unwritten, and partial sums still on their way from
the old timing are neither sent nor used.

All phases below are counted at the pins: a phase names the core cycle in which
an input is at its pin or an output is on its pin.

=========================================  =====================================
Event                                      Phase
=========================================  =====================================
sample *i* of a frame                      2i or 2i+1 (pattern dependent)
partial sum of symbol 4k+j ready           a+12, with a the phase of sample 2j+1
alignment read of symbol 4k+j              ``READ_PHASE`` - 1 + 4j of frame k+D
soft output of symbol 4k+j                 ``READ_PHASE`` + 4 + 4j of frame k+D
error word of symbol 4k on tx lanes        ``READ_PHASE`` + 6 of frame k+D
=========================================  =====================================

``READ_PHASE`` is 7. The alignment read comes one cycle before it, at phase
6 + 4j, which leaves a register stage after the forwarding mux, so the error
word is on the transmit pins 7 core cycles after the alignment read of its
symbol, at the limit. D is the read
delay in frames (``CTRL.READ_DELAY``, 1 to 64). Phases of 17 and more fall into
the next frame. A partial sum is ready when it is held at the top, one cycle
before it can be on a transmit pin and at the cycle in which it is written into
the local alignment buffer.

Sample path and filter
----------------------

Samples are signed 10-bit two's-complement I and Q (``samp_i``, ``samp_q``).
They are broadcast to the four ``meq_stream`` instances. Instance p (0 to 2)
computes this chip's partial sum for the stream of the peer on lane p, and
instance 3 the one for the local stream.

Each filter keeps a window of the last ``TAPS`` samples. With x[m] the m-th
sample since the superframe start (sample m belongs to symbol m/2, rounded
down), the partial sum of symbol n is

.. math::

   y[n] = \sum_{k=0}^{TAPS-1} w_k \, x[2n+1-k]

computed when sample 2n+1, the second sample of the symbol, arrives. The tap
value w_k is the upper 12 bits of tap k's 16-bit accumulator (signed,
accumulator bits 15 to 4), so a tap of 1.0 is 1,024 in the tap register and
16,384 in the accumulator. The complex products are exact, and the sum is
rounded and saturated to the 13-bit partial sum::

    psum_i = sat13((sum_i + 512) >>> 10)
    psum_q = sat13((sum_q + 512) >>> 10)

where ``>>>`` is an arithmetic shift (round half up) and ``sat13`` limits to
-4,096 to 4,095. Samples before the first one after a core reset count as zero.
A resynchronization keeps the window, since the samples before it are real
samples of the same stream. Each filter computes a quarter of its taps
(ceil(TAPS/4) complex multiply-accumulates) in each of four cycles, so the four
filters produce one output each per symbol and are idle one cycle in 17.

A tap that changes while a symbol is being computed may be taken at its old or
its new value, and the order is free. Software that needs exact outputs stops
adaptation (``CTRL.ADAPT_EN``) before loading taps.

Lane frame
----------

The external PHY carries 16-bit words with two flags, ``mark`` and ``skip``. A
word with ``skip`` set carries nothing and is discarded at the receiver,
whatever its other bits. A frame carries 8 payload words. Words 0 to 6 carry
the 112-bit field F, with word w holding F[16w+15:16w]:

===============  =====================================================
Bits of F        Content
===============  =====================================================
7:0              tag: frame index, within the superframe, of the symbol
                 that this frame's error belongs to
33:8             partial sum of symbol 4m
59:34            partial sum of symbol 4m+1
85:60            partial sum of symbol 4m+2
111:86           partial sum of symbol 4m+3
===============  =====================================================

Each 26-bit partial sum is {I[12:0], Q[12:0]}, I in the upper half. Word 7
holds the error, {err_i[7:0], err_q[7:0]}. ``mark`` is set on word 0 of frame 0
of each superframe and on no other word. m is the transmitting chip's frame
index, common to the four chips because they share the modem's reference.

A word that holds bits of a partial sum is complete when that partial sum is
ready, words 0 and 1 with the partial sum of symbol 4m, word 2 with 4m+1, words
3 and 4 with 4m+2, and words 5 and 6 with 4m+3. The tag is known from the frame
counters. Word 7 is complete when the error is.

Transmit framer
~~~~~~~~~~~~~~~

Each of the three framers presents one word on every core cycle. It sends the
words of a frame in order, each in the first cycle after it is complete, and a
skip word (``tx_skip`` 1, data 0, ``tx_mark`` 0) in every other cycle. Lane p
carries instance p's partial sums. All three lanes carry the same tag and error.
The frame with the partial sums of local frame m carries the error of the
alignment read in frame m+1, which is symbol 4(m+1-D), and the tag is
(m+1-D) mod 256. Word 7 of that frame is on the pins at phase
``READ_PHASE`` + 6 of frame m+1. The first frame sent after synchronization is
frame 0, with ``mark``.

Receive lane
~~~~~~~~~~~~

A word arrives on each rx_clk cycle. The elastic buffer stores non-skip words
with their ``mark`` flag (8 entries, Gray-coded 4-bit pointers) and the core
side takes them out as soon as they are visible, one per core cycle. Because
the core reads faster than the lane can write, the buffer only fills by the
pointer synchronization delay, and the ppm offset changes only the skip
density. The largest occupancy seen by the core side since the last clear is
readable (``LANEn_STAT.FIFO_HIGH``). The core side sees a word only after the
write pointer has crossed, so this figure leaves out the words in flight
through the synchronizer. A write into a full buffer loses the word; the
buffer cannot fill with payload at the lane rates.

The deframer counts payload words and frames from the mark:

* Unlocked, it discards words until one with ``mark``, which it takes as word 0
  of frame 0 and locks.
* Locked, word index 0 to 7 and frame index 0 to 255 advance with each payload
  word.
* The partial sum of symbol 4f+j is written into the lane's alignment buffer as
  soon as the word that completes it arrives (words 2, 3, 5 and 6).
* The error and the tag of frame f go to instance p when word 7 arrives.

It drops lock, and counts the loss (``LANEn_STAT.LOCK_LOSS``), when:

* a ``mark`` arrives on any word but word 0 of frame 0,
* word 0 of frame 0 arrives without ``mark``,
* the tag of a frame is not the previous frame's tag plus one, modulo 256 (from
  the second frame after locking on), or
* 34 core cycles in a row pass without a payload word (two frames).

A lane reset also drops lock, without a count.

The word that breaks a rule is discarded, also a misplaced mark, and the lane
locks again on the next mark.

The framing of a lane is the time from the rx_clkN edge that samples the word
completing a partial sum to the cycle in which port 0 of the lane's alignment
buffer writes that partial sum. It is more than 4.7 and at most 5.7 core
cycles: one rx_clk cycle (1.7 core cycles) to the buffer write and its Gray
write pointer, up to one core cycle until the synchronizer's first stage takes
the pointer, its second stage, the buffer read and the deframer's register.
Where the pointer lands against core_clk sets the spread. After its 34th core
cycle in a row without a payload word the lane is unlocked, and the first
alignment read one to five cycles later, more than 38.7 and at most 43.7 core
cycles after the last payload word was sampled, leaves it out.

The tag check catches a slip of whole frames that keeps the mark in place, such
as eight lost payload words, at the next frame. Where the lost words start
inside a frame, the damaged frame is taken as one frame made of two halves, so
up to three partial sums and one error are wrong before the next tag shows the
slip. The design accepts that one frame, since holding every frame until the
next tag would cost a frame of alignment margin. It also makes a change of the
peer's read delay cause a relock. After losing lock the lane waits for the next
mark.

Alignment and combining
-----------------------

Four 256x32 alignment buffers hold one entry per symbol at address n mod 256:
one per lane (written by the deframer) and one for the local partial sum of
instance 3 (written when it is ready). An entry is {n[9:8], 4'b0, I[12:0],
Q[12:0]}.

The combiner reads the four buffers at one address per symbol, at the phases of
the frame timing table. For each buffer ``meq_align`` keeps the newest symbol
written, m, and the number of symbols written in order since the lane locked
(for the local sum, since synchronization), c, which saturates at 256. A lane
(or the local sum) takes part in the sum of symbol n only if:

* it is locked (for the local sum, synchronized),
* its entry of symbol n was written since then and not overwritten, that is
  (m - n) mod 1,024 is below c, which is at most 256,
* and the entry's stored index bits equal n[9:8].

An entry that a late lane has not written yet, or that was written before the
lane last locked, therefore never takes part, whatever its stored bits.

An entry whose write and read fall in the same cycle is forwarded from the
write, because the macro leaves that read undefined. A symbol is summed only if
all four take part. The soft symbol is then::

    soft_i = sat14(ps0_i + ps1_i + ps2_i + ps3_i)

and likewise Q, and ``soft_valid`` is high with it. Otherwise ``soft_valid`` is
low and ``soft_i`` and ``soft_q`` are 0, so no unwritten entry reaches the
soft output.

The slicer takes each part to the nearest 4096-QAM level, the odd multiples of
64 from -4,032 to 4,032::

    decision = min(max(floor(soft / 128) * 128 + 64, -4032), 4032)
    err      = sat8(soft - decision)

For each symbol whose index is divisible by 4 the error goes to the three
transmit framers and to instance 3, with the tag n/4. The error of a symbol that
is not summed is 0.

Update
------

Each instance's update unit applies the errors of its stream by delayed LMS.
The error of symbol n, e = err_i + j err_q, and the history of that symbol give
for tap k the gradient

.. math::

   g_k = e \cdot \overline{r[2n+1-k]}

where r[m] is sample m rounded to 8 bits, sat8((x + 2) >>> 2) in each part. In
integers, g_i = e_i r_i + e_q r_q and g_q = e_q r_i - e_i r_q. With s =
``CTRL.MU_SHIFT`` each error gives d_k = (g_k + 2^(s-1)) >>> s in each part
(d_k = g_k for s = 0), and a pass writes

    acc_k = sat16(acc_k - d_k)          (one error)
    acc_k = sat16(acc_k - d_k - d'_k)   (two errors)

into tap k's accumulator and its upper 12 bits into the tap register. Because
each error is rounded alone, the result does not depend on how errors pair up,
unless an accumulator saturates.

An error that passed the age check before a resynchronization is applied with
its own symbol's samples, as any other error is.

The unit queues up to two errors. A pass takes the whole queue, one or two
errors, and visits tap 0 to ``TAPS``-1, one per cycle, reading the tap bank on
port 1 and writing it on port 0 two cycles later (the read data is registered,
and the add takes the next cycle). It stalls while the history
entries that it needs have not arrived. An error with both parts zero is not
queued, since it changes nothing. An error that arrives with two already queued
is dropped and counted. While ``CTRL.ADAPT_EN`` is clear for the stream, its
errors are ignored and not counted.

An AXI4-Lite tap access waits for the next pass boundary and has priority
there. A write that meets a pass takes effect after it (update, then write) and
loads the tap register as well. A read returns the bank word after any pass in
progress.

The loop delay is at most 2 x ``TAPS`` + 34 core cycles (70 at ``TAPS`` 18):
every symbol whose second sample reaches the pins 2 x ``TAPS`` + 30 or more
core cycles after the rx_clkN edge that samples the error word is computed
with all the taps that the error changed, and such a symbol follows within four
cycles. For the local stream the same figures count from the alignment read of
the error's symbol. They hold for every error that the unit takes while no two
error words of its stream come less than 15 core cycles apart, a lane's as
rx_clkN samples them and the local stream's on the transmit lanes. A lane
delivers one error word a frame, about 17 core cycles apart, and the local
stream one a frame while its timing holds; only across a resynchronization can
the local stream's error words come closer.

The figure is derived stage by stage for the latest case. The error is taken
in the cycle in which a one-error pass starts, so it waits for all of that
pass. A tap read takes the boundary after it. The next error of the stream is
taken in the last cycle before the error's own pass starts, so that the pass
takes both errors and waits for the history of the second, whose first entry
also waits the longest for the regressor's grant. Tap ``TAPS``-1, which the
pass writes last and the filter loads last, sets the figure:

===============================================  ================================
Stage                                            Core cycles
===============================================  ================================
reference to the cycle in which the unit takes   at most 9.7 for a lane (framing
the error                                        up to 5.7, age check 2, boundary
                                                 registers 2), 10 for the local
                                                 stream (combiner 6, age check 2,
                                                 boundary registers 2)
the pass in progress: ``TAPS`` issue cycles and  ``TAPS`` + 5
the four-stage drain to its boundary
the tap read at that boundary                    3
the next error, taken in the cycle before the    13
pass starts, to the issue of tap 0: 12 to its
first history entry in the unit, through the
request, the regressor's engine and grant, the
buffer read and the return, with the boundary
registers both ways, and up to 2 by which its
entries' grants fall behind the issue
tap 0 to tap ``TAPS``-1, one a cycle             ``TAPS`` - 1
issue of tap ``TAPS``-1 to the first cycle in    5
which the bank and the tap register hold it
back to the pin cycle of the second sample of    -5
the first symbol computed with it, since the
filter reads tap ``TAPS``-1 in the fifth cycle
after that pin cycle
===============================================  ================================

The stages add up to 2 x ``TAPS`` + 29.7 for a lane and 2 x ``TAPS`` + 30 for
the local stream, and the figure takes 30 for both. The grants' 2 cycles are
the most found by enumerating the regressor's arbitration on a cycle model that
agrees with the RTL (runs/lms-loop-delay.rst), for a first entry granted late
when four bursts start together with a history write in one of their first two
cycles. The 15-cycle spacing keeps the pass in progress from waiting for its
own errors' history. No other stage waits: a pass takes the whole queue, so the
error's own pass is the first to start after it is taken, and a stream has one
tap access at a time, the next only after the reply has crossed to ctl_clk and
a new request has crossed back.

After each core reset the unit writes zero into bank entries 0 to ``TAPS``-1 and
the tap registers are cleared. Until that clear is done no pass runs, and the
register file answers tap accesses with SLVERR. A core reset therefore loses the taps, and software must load
them again.

History and the error path
--------------------------

Two 512x32 history buffers hold each symbol's two samples, rounded to 8 bits.
Symbol n is kept in slot (n + B) mod 1,024, where B is the base of the current
timing, a multiple of 4. Even slots are in one buffer and odd slots in the
other, at address slot[9:1]. An entry is {odd_i, odd_q, even_i, even_q}, each 8
bits, for samples 2n+1 and 2n. It is written on port 0 when the symbol's second
sample arrives.

The base is 0 after a core reset. Each resynchronization moves it to the first
multiple of 4 after the newest slot written since the core reset, if there is
one, so that the new timing overwrites the oldest entries first.

Tap k needs r[2n+1-k], so taps 2i and 2i+1 use the odd and even sample of symbol
n-i, and a pass over one error needs the ceil(``TAPS``/2) entries of symbols n
down to n-ceil(``TAPS``/2)+1. The update unit asks for them as one burst, and
the regressor returns them in that order. The regressor serves the four units
from both ports of both buffers in every cycle that port 0 is not writing, and
stalls a burst when it cannot grant.

Before an error reaches an instance the regressor checks its age against the
history. With c the newest symbol written, W the number of entries written since
the last core reset or resynchronization (saturating at 1,024) and age = (c - n)
mod 1,024, the error is passed on only if age + ceil(``TAPS``/2) <= W and age
<= 768. Otherwise it is dropped and counted (``DROPs``). The history covers the
longest round trip (about 21 us, or 525 symbols) with margin. Around a
resynchronization whose ``samp_sync`` is at the pins in cycle s, an error that
reaches the regressor up to cycle s+2 is checked against the old timing's c and
W, and a later one against the new timing's.

An error that passes goes to its instance with the tag of its slot, ((n + B)
mod 1,024)/4 with the base of the timing in which it was checked, and the burst
for it reads those slots whenever it runs. The oldest entry that a passed error
needs lies at least 244 slots ahead of the first slot of the next timing (at
``TAPS`` 18). A timing writes one slot in 4.25 core cycles, and even
resynchronizations at every symbol use up no more than one slot a cycle, so
those entries stay for 1,037 core cycles after a single resynchronization and
for at least 244 in any case. The burst is read within about 160 core cycles of
the check, because at most three bursts of the same unit are ahead of it and
the regressor grants each entry within four cycles.

Clocks
------

=============  ====================================  =========  ===========================
Clock          Source                                Period     Relation
=============  ====================================  =========  ===========================
core_clk       modem PLL, 106.25 MHz                 9.412 ns   main clock
ctl_clk        same PLL, 53.125 MHz, edge-aligned    18.824 ns  synchronous to core_clk
rx_clk0 to 2   recovered, 62.5 MHz +-100 ppm         15.998 ns  asynchronous to all others
=============  ====================================  =========  ===========================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. The ctl_clk
and core_clk trees are balanced at the registers that cross between them,
because that crossing is timed as synchronous. The rx_clk trees are kept short
for the receive window's hold side.

Crossings:

* rx_clkN to core_clk: the Gray write pointer through a two-stage synchronizer,
  and the buffer words, which are read only behind that pointer.
* core_clk to rx_clkN: the Gray read pointer and the lane's reset state.
* ctl_clk and core_clk: timed paths. A register whose output another of these
  two domains samples is cleared only at an edge of its own clock.

Resets
------

Each domain has its own active-low reset. A reset is asserted asynchronously
unless the table says otherwise and released through a reset synchronizer.

============  ==========================================================
Reset         Effect when asserted alone
============  ==========================================================
core_rst_n    Clears all core_clk logic, the four partitions and the
              lanes' core sides, and through the lanes the rx sides.
              The frame timer waits for ``samp_sync``, lanes unlock,
              taps are lost (cleared after release), counters clear.
              An AXI4-Lite tap access that has been accepted is answered
              with SLVERR. A tap access is judged when the slave serves it.
              One served while the core is in reset or clearing its taps
              is answered with SLVERR. An
              interrupted tap write leaves no trace, because the taps
              are cleared. CTRL keeps its value.
ctl_rst_n     Clears the AXI4-Lite slave and CTRL (to reset values). The
              registers that the core reads (CTRL, the tap request) clear
              at a ctl_clk edge, two ctl_clk cycles after assertion. The
              core side drops a tap request that has not started; one
              that has started completes and its reply is discarded. An
              interrupted tap write may or may not have taken effect.
rx_rst_nN     Lane N only. Its core side (deframer, read pointer) is
              cleared synchronously two core_clk cycles after
              assertion, and its rx side right after the core side. On
              release the core side starts at the third core_clk edge
              after the pin rises and the rx side at the second rx_clkN
              edge after that, so the first word taken is the one
              sampled on the next rx_clkN edge. The lane stays unlocked
              until the next mark after release, and the other lanes
              and the core keep running.
============  ==========================================================

Each reset must be held low for at least 320 ns with all clocks running (34
core_clk, 17 ctl_clk or 20 rx_clk cycles). The longest chain that a reset must
clear is a lane reset, which crosses to core_clk and back to rx_clkN in about
80 ns, and the ctl and core resets cross to the other domain in at most three
cycles of it. A core reset also takes effect without any clock, because the
partitions' reset is asserted asynchronously.

No port accepts a transfer while the logic behind it is in reset. Samples and
lane words are ignored, transmit lanes send skip words and ``soft_valid`` is low,
and the AXI4-Lite slave holds its ready outputs low during ctl reset.

Floorplan
---------

The outline is a rectangle with the long side north and a width over height
of 1.58 to 1.62. The outline rule puts the standard cells of all levels after
scan insertion at 55% of the top's core less its ten SRAMs. The floorplan
generator (flow/floorplan.py) derives every size below from the synthesized
areas, so the figures follow TAPS; those given are for TAPS 18 and the frozen
RTL, as laid out in release 1.1.

=========================================  =====================================
Quantity                                   Value at TAPS 18
=========================================  =====================================
standard cells after scan, all levels      1,029,308 um2 (4 x 219,971 + 149,424)
SRAMs                                      2,094,777 um2 (8 x 190,713 +
                                           2 x 284,538)
core by the rule                           1,029,308 / 0.55 + 2,094,777 =
                                           3,966,246 um2, 2,519 x 1,575 um
die by the rule (22 um margins)            about 2,563 x 1,618 um, 4.15 mm2
partition core (die)                       519.8 x 979.2 um (547.4 x 1,006.4 um)
top core (die)                             2,762.8 x 1,694.6 um
                                           (2,806.5 x 1,738.1 um, 4.88 mm2)
=========================================  =====================================

The rule's outline cannot hold the design. The partition's width is fixed by
its tap bank, the column east of it and its margins (479.78 + 40 + 2 x 13.8 =
547.4 um). Four partitions side by side with the SRAM stack between them and
the gaps that its nets need come to 2,762.8 um of core width against the
rule's 2,519 um, and the height then follows from the aspect limit. The die
of 4,877,852 um2 misses the goal of 4,150,000 um2 by 17.5%, and the goal
stays open. Measured on the routed levels of release 1.2, the cells fill 37.4%
of the core less SRAMs from the scan netlists and 40.9% as placed.

The partition's core height is 36 met5 pitches, the least whole number that
kept release 1.1's routed cells, taken as 1.067 times the scan netlist's area,
within 81% of the core beside its bank (placed at 78.2%). The clock gates of
release 1.2 took out the hold muxes, so the same outline is now placed at
72.8%, and the floorplan keeps it rather than shrinking it. The partition
alone routed without a router violation and without overflow over the real
tracks from 38 pitches (71.0%) down to 33 (90.7%), and its global route
failed at 32 (96.4%). Since the top's height is set by its aspect limit,
every partition from 33 to 38 pitches gives the same die. The 36 pitches keep
the partition some 12 points under its limit and give the rest of the height
to the middle band (runs/area-recovery.rst).

The data flow runs from the north edge southward in three bands. The north
band (80 um) holds the lanes' elastic buffers and synchronizers under their
pins, the deframers, framers and the sample and soft-output registers. It is
sized for the wires of the lane pins and of the north row's port-0 pins to
the spaces between the SRAMs, about 84 nets at the edge of one SRAM, since
its own cells need under 5 um of it. At 60 um one SRAM input's wire ran out
over the die margin, and its met4 broke the antenna rule at the SRAM's pin. Below it, the north row holds lane 0's
alignment SRAM, the two history SRAMs under the sample pins and lane 2's
alignment SRAM, 87 um apart, all mirrored so that port 0 faces the north
band, with each top edge 0.8 um above a multiple of 6.9 um. The middle band
(205 um) runs the full width between the north row and the partitions, clear
of macros, and holds the combiner, the regressor's arbiter and the
partition-port registers. The south band holds, from west to east,
partitions 0 and 1, a stack of two alignment SRAMs, partitions 3 and 2. The
stack (lane 1's above the local one) stands 44 um above the core edge, so
that the 89 um above it joins the middle band. The upper SRAM is mirrored, and
both read ports face the 60 um gap between the two.

Only the gaps beside the stack and the die margins cross the south band,
since the partitions and the SRAMs block met1 to met4. The 152 nets of the
lower SRAM and of the upper SRAM's read port pass the upper SRAM in those two
gaps on met2 and met4, which give 2.28 tracks per um at the global router's
adjusted capacity less the met4 straps, so each gap needs 33.4 um. Each
partition's edges keep 3 um from the centres of the top's met4 straps, which
makes the gaps 35.9 um and puts the two partitions of each pair 9.2 um apart,
where their met5 straps are joined directly.

The north pins are grouped in pin order: lane 0 over its alignment SRAM, lane
1 over the space between that SRAM and the history pair, the sample, soft
output and core clock pins over the space between the two history SRAMs, and
lane 2 over its alignment SRAM. The AXI4-Lite pins are on the west edge between
the partitions' tops and the north band. The test pins face the middle band,
which carries their nets to the partitions' north edges: those of
partitions 0 and 1 and of top chains 0 and 1 on the west edge below the
AXI4-Lite pins, those of partitions 2 and 3 and of top chains 2 and 3 on the
east edge.

Each partition has all its signal pins on its north edge. Its tap bank sits
flush with its west edge, 24 um above the core edge, with a 40 um column east
of it for addr1, csb1 and a met4 strap. Every net to the bank's south and
west pins runs through the channel under the bank and the east column, so
both are kept free of logic by soft placement blockages. With logic placed
there, global routing of the partition failed (250 nets against 165 tracks).

Every macro has a 5 um halo cut from the rows, and rows under 14 um beside a
macro are dropped, because they would get no tap. The floorplan check
(scripts/check_floorplan.py) holds every SRAM to R0 or MX, as the floorplan
gives it, and wants a band of at least 120 um clear of macros across the top.

The clock trees' upper nets carry a double-spacing rule. The cells on those
nets get two free sites beside them once the trees are built, and the top's
cells are padded by two sites in global placement and one in detailed
placement, so that the router keeps the rule where the middle band's logic
crowds the trees. The global router keeps the rule on every net, and the
detailed router writes at most 0.89% of any net's wire away from its pins at
single spacing, at layer changes and via landings.

Power
-----

The top carries met4 straps running north and horizontal met5 straps at a
27.2 um pitch, offset 13.6 um from the first row. Signals use met1 to met4.
The SRAMs' supply rings are reachable only from met5, so every SRAM gets met5
straps across its ring. The partition carries met1 rails, met4 straps and
met5 straps at the top's pitch and offset, run out to its west and east
edges. Its supply pins are its met5 straps, and the top joins each of its own
straps to the partition's pin on the same track, and joins the straps of two
partitions that stand within 12 um of each other directly; where a partition
lies within 12 um of the core's west or east edge, its straps are run out to
that edge. The modem top feeds the met5 straps at the core's west and east edges,
and in the partitions' rows the current passes along the partitions' own
straps. The static IR-drop limit of 3% is shared, 1.5% inside the partition
and 1.5% at the top, with 4 mW for each SRAM. The full sign-off run feeds
each level over all its met5 straps; ``make ir-edge-feed`` runs the same
power and IR-drop checks with feed points only at the straps' ends on the
west and east edges, and fails unless each supply drops within the level's
1.5%. ``make signoff`` runs both.

Clock trees
-----------

Each clock gets its own tree, built after placement with its skew bounded at
0.3 ns at the top. The branches behind the clock gates are balanced against
the rest of each tree as it is built. The partition's tree is built inside the partition, and its
insertion enters the partition's timing views, so the top's tree drives each
partition's clock pin that much earlier than its own registers. ctl_clk's
registers exchange data with core_clk's, and the two clocks are timed
together, so after the trees are built clock buffers are added ahead of
ctl_clk's root until its mean arrival, on placement estimates at the slow
corner, is no earlier than core_clk's (extraction of the routed top reads
core_clk about 0.17 ns later against ctl_clk than those estimates do). After
detailed routing an ECO stage extracts the top at both corners and resizes the
buffers of ctl_clk's trunk, the chain from its port to its first branch, until
the arrival differences at the crossings centre on zero. The rx_clk trees are short and serve only their lane.

=================  ===============  ==================
Clock              Skew, at most    Insertion, at most
=================  ===============  ==================
core_clk           0.6 ns           4.5 ns
rx_clk0 to 2       0.5 ns           3.5 ns
=================  ===============  ==================

Skew and insertion count over all sinks of a clock across both levels, at
the slow corner, on parasitics extracted with the kit's maximum rules (its
minimum rules at the fast corner). At every register pair that crosses between ctl_clk and
core_clk, the two clock arrivals differ by at most 0.3 ns at either corner.

Clock gating
------------

Every clock gate is an ``sdlclkp`` cell behind ``meq_clock_gate``, whose
test enable is ``test_mode``. The filter and the update unit each have a unit
gate, whose enable register is set in reset and otherwise follows the unit's
pending work and the partition's input pins. Register groups that load far
less often than every cycle have a gate of their own, at the granularity of
their load decode. Such a gate is the group's only load enable, so its
registers have no hold mux and a gate that stays open reloads data that the
outputs show. Its enable is the group's load condition, or-ed with the
asserted reset of its domain, so that a reset which is low from power-up still
reaches the gated flops at a clock edge. The enable is decoded from registers
in at most a few gates and feeds no functional logic, and every group gate
takes the level's ungated clock, since each load condition already implies
the unit gate's enable.

=====================================  =====  =====  ======================================
Register group                         Gates  Flops  Enable, besides the reset
=====================================  =====  =====  ======================================
``u_update`` context history, per      36     1,152  a history word arrives for that
context and entry (``g_ctx_hist``)                   context and entry
``u_update`` taps, per tap             18     432    write-back or tap write of that tap
(``g_tap``)
``u_filter`` window                    1      340    a sample enters the window
``u_align`` forwarded entry, per       4      112    a write to the address being read
source (``g_fwd``)
``u_regressor`` even sample and        2      58     an even or an odd sample is taken
write word
``u_regressor`` waiting burst, per     4      40     the engine queues a burst
engine (``g_waiting``)
deframer tag, partial sum and error,   3      60     word 0, words 2, 3, 5 and 6, word 7
per lane                                             of a frame is accepted
framer second word, per lane           1      16     the first word of a slot that has a
                                                     second word is sent
``u_combiner`` error tag               1      8      the first read of a frame
=====================================  =====  =====  ======================================

The first three rows are in each partition (55 gates), the rest at the top (23
gates, the deframer and framer rows counted once for each of the three lanes).
The block must draw at most 244 mW at tt on the sign-off's workload, 10% under
release 1.1's 271.6 mW. The flops of a group whose load decode gives each flop
a different slice of the word (the deframer's pending bits and the framer's
carry bits) keep their hold muxes, and registers that load every cycle are not
gated.

Margins
-------

=========================================  =====================================
Margin                                     Value
=========================================  =====================================
setup uncertainty                          3% of each period (0.283 ns on
                                           core_clk), the largest of the
                                           mode's clocks at the SRAM clock
                                           pins; hold 50 ps, 74 ps at the SRAM
                                           clock pins (SRAM derates below)
derates                                    5% early and late on cells and nets;
                                           0.58 and 2.29 on the SRAMs' delays,
                                           2.29 on their setup (SRAM derates
                                           below)
placement target                           worst setup slack at least -0.47 ns
                                           (5% of the period) at ss
crossings                                  at most 5.0 ns, clock latency ignored
alignment                                  lane delay plus framing (Receive
                                           lane) at most 17D - 14 core cycles;
                                           at D = 64 about 5.8 core cycles
                                           beyond 10.0 us of skew
history                                    1,024 symbols against a round trip
                                           of about 525; errors older than 768
                                           are dropped
bank                                       TAPS cycles per two errors, 18 of 34
                                           at TAPS 18
=========================================  =====================================

SRAM derates
~~~~~~~~~~~~

The kit gives both SRAMs a typical view only (tt, 1.8 V, 25 C), and no view of
them covers 1.60 V and 100 C. Their timing at the other corners is therefore
scaled from the kit's standard cells. ``make sram-derates`` reads the cells'
clock-to-output tables at tt_025C_1v80, ss_100C_1v60 and ff_n40C_1v95 at the
nine points of the SRAM views' delay tables (input slew 0.00125 to 0.04 ns, taken
at 0.01 ns where the cells' tables start, and load 1.7 to 27.6 fF). The SRAM
views' only delays are clock-to-output arcs, so these are the tables that
count. The late derate is the largest ss over tt ratio, 2.289 (``dfsbp_2``
CLK to Q_N falling, at light load), and the early derate the smallest ff over tt
ratio, 0.582 (``sedfxtp_2`` CLK to Q falling), rounded outward to 2.29 and
0.58. Both apply to the SRAMs' cell delays and the late one to their setup, in
both modes at both levels, and one pair serves every corner, which is
pessimistic away from the corner that sets it. The views' hold is -0.056 ns on
every input, which the early factor makes -0.032 ns. The sign-off takes an early
check derate under 1 as easing the check, so the constraints give the SRAM
clock pins the difference as hold uncertainty instead (0.074 ns, the clocks'
50 ps and 0.024 ns), with a setup uncertainty beside it, so that neither
check at those pins rests on a timer's rule for a pin that has one value
alone. An uncertainty on a pin holds for every clock that reaches it, and the
sign-off takes it as each clock's, so the setup value is the largest of the
mode's clocks: 0.283 ns in the partition (core_clk's), 0.565 ns in the top's
functional mode (ctl_clk's, 0.282 ns more than core_clk's, which clocks every
SRAM) and 1.2 ns in the shift mode. The same command prints the
ratios of every delay table (1.32 to 2.61 at ss, 0.20 to 0.91 at ff) and of the
setup and hold tables, which lie near zero or change sign and give no scale.

The timer takes pulse width and minimum period from the view without any
derate. The constraints give the SRAM clock pins the scaled pulse widths, and
the scaled minimum periods stand against the clock periods here:

===================================  ===========  ===========  ==============
Macro                                Pulse width  Min. period  Clock period
===================================  ===========  ===========  ==============
sky130_sram_1kbyte_1rw1r_32x256_8    2.051 ns     4.102 ns     9.412 ns
sky130_sram_2kbyte_1rw1r_32x512_8    2.240 ns     4.480 ns     9.412 ns
===================================  ===========  ===========  ==============

Every SRAM clock pin is on core_clk (9.412 ns, high for 4.706 ns). The views'
tables stop at 0.04 ns of input slew while the SRAM pins see up to about
0.79 ns at ss, so the SRAM's setup and clock-to-output there are extrapolated
by the timer; no view of the kit covers that range.

Modes
-----

============  ===================================================================
Mode          Conditions
============  ===================================================================
func          ``test_mode`` 0, ``scan_en`` 0, clocks as in the clock table
shift         ``test_mode`` 1, ``scan_en`` 1 while shifting, all five clocks at
              25 MHz (40 ns) from the tester, in phase at the pins
============  ===================================================================

The shift mode times ``scan_en`` as a core_clk input with the shift budget, so
that its buffer tree settles within a shift cycle at ss and holds at ff at
every scan flop, the partitions' included.

In test mode the clock gates are open and the reset synchronizers are
bypassed, so each reset port acts directly. Every flop is a scan flop, in 16
chains, 3 in each ``meq_stream`` and 4 at the top, and the chains of each
level are within one flop of each other. The partitions' chains are the
longest (1,228, 1,228 and 1,227 of 3,683 flops), which is the least that three
chains allow, so they set the number of shift cycles. The top's chains (971,
971, 970 and 970 of 3,882 flops) are shorter by design. The
ctl_clk and rx_clk flops join top chains through a negative-level lockup latch
at each change of clock domain. No chain ends on a synchronizer's first stage.

Memories
--------

===============================  ==================================  ==========================
Instance                         Macro                               Use
===============================  ==================================  ==========================
``u_align0`` to ``u_align2``,    sky130_sram_1kbyte_1rw1r_32x256_8   alignment, one entry per
``u_align_local``                                                    symbol (256 symbols)
``u_hist_even``, ``u_hist_odd``  sky130_sram_2kbyte_1rw1r_32x512_8   history (1,024 symbols)
``u_stream/u_tap_bank``          sky130_sram_1kbyte_1rw1r_32x256_8   taps, {I acc, Q acc}
===============================  ==================================  ==========================

The alignment buffers are inside ``u_align`` and the history buffers inside
``u_regressor``. The four partitions are ``g_stream[p].u_stream`` (p = 0 to
3), the lanes ``g_lane[n].u_lane`` and the framers ``g_framer[n].u_framer``.

Port 0 writes and port 1 reads, except that the history also reads on port 0
in free cycles. Read data appears after the falling edge and is registered on
the next rising edge. Each macro is reached through ``meq_sram_256x32`` or
``meq_sram_512x32``.

The read delay D sets how much lane and PHY delay is absorbed. The remote entry
of symbol n must be written before its read D frames after the local symbol, so
the lane delay, from the peer's transmit pins to the receive pins, plus the
framing (Receive lane) must be at most 17D - 14 core cycles: a partial sum
leaves the peer only with the word that also holds the next one, and a write in
the read's own cycle is forwarded. At D = 64 (10.24 us) this leaves 11.5 core
cycles beyond the 10.0 us of lane and PHY skew, of which the framing takes up
to 5.7. At D = 64 the local entry of symbol n is read
(phase 6 + 4j) before instance 3 writes symbol n+256 to the same address (phase
14 + 4j or later).
