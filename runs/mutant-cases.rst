Testbench cases for the release-1.2 mutant survivors
====================================================

The sign-off's mutant check draws 30 mutants over all modules and 20 in
control logic at each level, and needs 85% and 70% of them caught by the
testbench's twelve runs. The draw follows each expression's text, so the
release-1.2 RTL gives the same mutants on every run of the check. The release
run left the top at 26 of 30, the fewest that its bar allows, and the
partition (the same bench, with the mutants placed in
``dut.g_stream[3].u_stream``) at 28 of 30. This record gives each survivor
of those two draws either a case in an existing run or the reason why no run
at the ports can see it. The RTL and the draw are unchanged, and the bench
keeps its twelve runs, since the sign-off allows no more.

Forwarded alignment entries (top, mutant 11)
--------------------------------------------

``u_align`` forwards an entry that a lane writes in the cycle that reads the
same address. The written word is kept in a register behind the source's own
clock gate and replaces the read data two cycles later. Mutant 11 holds lane
1's gate open (``!rst_n`` stuck at 1 in ``g_fwd[1].gate_enable``), so the
register reloads in the cycle after the forward. That shows only when lane 1
writes again in that very cycle. The deframer writes on consecutive core_clk
edges only for words 5 and 6 of a frame (the third and fourth symbols), and
only at those phases of rx_clk1 against core_clk where two rx_clk1 edges
fall on consecutive core_clk edges. The existing ``late`` run forwards on
lane 1 twelve times, but never with such a write after it.

The ``delays`` run now holds the case, ``lane_forward_sweep``. It sets the
read delay to two frames and puts lanes 0 and 2 at 30 ns, and lane 1's delay
steps from 96 to 168 ns in 8 ns steps, two frames each, across the read of
the frame's third symbol. A frame holds exactly ten lane words at no offset,
so lane 1's phase against core_clk moves only by its offset. At +100 ppm it
slips by a whole word in 1,000 frames, and the sweep lasts 1,020 frames
(frames 6 to 1026), which passes every phase at intervals of 0.32 ns, one
delay sweep each. The run then returns to its read delay of one frame and
goes on as before, four superframes later. The bench's soft-output check
judges every valid symbol against the reference, so a forwarded entry that
holds the next symbol's partial sum fails the run.

The sweep first reached the phases by restarting lane 1's clock at eight
phases 2 ns apart. Merged with the bench that measures each lane's rate, that
left stretches of about 21 frames, too short to judge to 0.1 ppm, so the
restarts were replaced by the offset's own slip, as the record of the
testbench at the lanes' real rates describes.

A read delay of one frame cannot forward. There the lane's third symbol
reached the buffer about 11 cycles after its read with the lane at 70 ns, so
no lane delay puts a lane's entry in time, and two frames is the least read
delay at which forwarding happens.

With the eight restarts, a probe outside the repository (a copy of the bench
with hierarchical references into ``u_align``) had counted 81 forwards on
lane 1 in the ``delays`` run, 9 of them followed by a lane-1 write in the next
cycle. The probe was not run again on the slipping sweep. A copy of the RTL
in the build folder with lane 1's gate enable tied high fails the run with
the slipping sweep, with 38 errors, the first of them::

    ERROR at 76091.314 ns (cycle 8084): soft symbol 1558 is (-1484, -1429), expected (-1738, -3087)

The same bench passes on the real RTL.

Two queued errors in one pass (top, mutant 30)
----------------------------------------------

Mutant 30 inverts bit 0 of the q-by-q product of the second error slot in
stream 0's update unit. A one-error pass runs that slot on zeros, and a
gradient of one rounds to a step of zero at any step shift of 2 or more, so
only a pass that applies two errors can show it. The release bench's
workload run caught it by chance, at a step shift of 8, where a gradient one
off changes a step in about one case in 256.

The ``overlap`` run now holds the case. After its tap-write trials it writes
a step shift of 2 (the read delay is unchanged) and sends errors of stream 0
in eight consecutive frames of lane 0. A pass issues one tap a cycle and
then drains four pipeline stages, at least 22 core cycles against a frame of 17,
so the passes fall behind the errors until one applies two of them, and the
queue of two never overflows (DROP0 stays at zero). The errors are drawn
with parts of at most 16, so that no tap of stream 0 can saturate in any
order, and the taps are then known whichever errors pair. About nine frames
after the last error reaches the pins, every tap of stream 0 must equal its
tracked value less the eight errors' steps. At a step shift of 2 a gradient
one off changes the step in about one tap in four.

A copy of the RTL in the build folder with bit 0 of the second slot's
q-by-q product inverted fails the ``overlap`` run with 113 errors. The copy
inverts it in all four update units, where the check's mutant changes stream
0's alone, but only stream 0 gets more than one error at a time in this run.
The first errors are::

    ERROR at 243607.090 ns (cycle 25883): tap 1 of stream 0 reads 02def99a after eight errors that queue, expected 02e0f99a
    ERROR at 244793.002 ns (cycle 26009): tap 8 of stream 0 reads f77502fd after eight errors that queue, expected f77602fd

and the others are stream 0's partial sums on tx lane 0 that follow from
those taps. The same bench passes on the real RTL. A first version with
errors in four consecutive frames passed on the mutant copy, since four
errors did not yet put two in one pass.


Queued history burst (top, mutant 23)
-------------------------------------

Mutant 23 ties the enable of ``g_waiting[0]``'s clock gate to 0 in
``u_regressor``. Engine 0 then never loads the symbol of a burst that it
queues, and the queued burst reads the history from a stale symbol. The
register loads only when unit 0's request reaches the regressor while the
engine is still granting its last burst (``active[0]`` and not ``done[0]``).
A search on the RTL shows that this happens at TAPS 18 in functional mode
within the specification's limits, with every stream adapting and no
register access, so the mutant can act. It survives because no bench run
brings such requests together, and the bench is locked in this release, so
no case was added.

Unit 0 asks for one burst per queued error of stream 0, and those errors come
only from lane 0's word 7. Eight payload words lie between two such words, so
the deframer's error pulses are at least 13 core cycles apart at the core's
edges. The request reaches the regressor 8 cycles after the pulse when unit 0
was idle, since its clock gate opens only in the next cycle, and 7 cycles
after it while the unit is still busy with the last error's pass. Two errors
13 cycles apart therefore give requests 12 cycles apart when the first finds
the unit idle.

A burst of ceil(TAPS/2) entries holds the engine from the cycle after its
request to the cycle of its last grant, which is ceil(TAPS/2) + 1 cycles and
one more for each cycle in which the engine asks and is not granted. It loses
a cycle when a history write takes port 0 of the buffer that it needs while a
unit ahead of it in turn takes port 1, or when two units ahead of it take
both ports. A request that comes S cycles after the last one is queued when
that burst lost at least S - ceil(TAPS/2) cycles, which is three at TAPS 18
and S = 12. The probe's settings had requests at least 13 cycles apart and
bursts that lost at most two cycles, where a spacing of 13 needs four.

The search is ``make burst-queue`` (tests/burst), a cover of the gate's
enable outside reset, checked by the solver on two models built from the
RTL:

* The regressor alone, at one clock, with each of units 0 to 2 asking at any
  time but at least 12 cycles after its last request, unit 3 at least 16
  cycles after its last one (the local error comes once per frame), every
  burst from a symbol 4n, and the second sample of each symbol at least four
  cycles after the last one, in the other buffer.
* The top, with its partitions, frame timer, combiner and regressor as they
  are, both clock edges and the clock gates as latches. Each lane is
  replaced by error pulses at any time but at least 13 cycles apart, the
  alignment buffers by entries of any value, and the register file by
  CTRL written once with every stream adapting and no tap access. The samples
  come at the same 8 phases of every frame, never on adjacent cycles, with
  ``samp_sync`` on the first. No reset follows the first one.

The run at commit 1eb6201 reached the queue in both models, in 1.2 s on the
regressor and in 783.1 s on the top, one thread each. The top's trace, in
core cycles from the start of its reset:

=========  ==================================================================
Cycle      Event at the regressor
=========  ==================================================================
48 to 53   errors of lane 2 (48), lane 0 (49), the local combiner (51) and
           lane 1 (53), with unit 0 idle
56 to 61   requests of engines 2 (56), 0 (57), 3 (59) and 1 (61)
60, 64,    history writes to the even, odd and even buffer, each in a cycle
68         in which engine 0 asks for that buffer behind an engine ahead of
           it in turn, so that engine 0 has no grant in cycles 61, 65 and 69
62         lane 0's next error, 13 cycles after its last, while stream 0's
           pass is still running
69         engine 0's request, 12 cycles after its last, arrives with 8 of
           the burst's 9 entries granted, and the waiting register loads
=========  ==================================================================

The regressor alone shows which burst lengths can queue at which request
spacing. Its requests are those of the top and more, since their phases are
free, so a cover that it reaches still needs the top to confirm it, and a
cover that it does not reach within the time limit decides nothing. The
regressor depends on TAPS only through the burst length, so each row holds
for both TAPS of its burst. ``make burst-sweep`` at commit 1eb6201 ran it up to cycle 44 with 240 s for
each case:

=============  ===========  =============  ==============================
TAPS           Burst        Reached at     Not reached in 240 s
                            spacing        (undecided)
=============  ===========  =============  ==============================
8              4            none           11 to 15
9, 10          5            none           11 to 15
11, 12         6            none           11 to 15
13, 14         7            none           11 to 15
15, 16         8            11             12 to 15
17, 18         9            11 to 13       14, 15
19, 20         10           11 to 14       15
=============  ===========  =============  ==============================

At TAPS 17 to 20 the regressor queues with requests 12 cycles apart, which
the lanes allow, and the top confirms it at TAPS 18. TAPS 17, 19 and 20 were
not run on the top. At TAPS 15 and 16
it needs requests 11 cycles apart, that is lane errors 12 cycles apart, which
the RTL never gives but a write pointer that resolves one cycle late in its
synchronizer can. At TAPS 8 to 14 the question is open. Proof attempts on
the regressor alone (property directed reachability and induction) gave no
result, and they are not kept, so no invariant was found and the waiting
register cannot be listed as logic that never acts at any TAPS.

``make burst-queue-bad`` gives the same two models a copy of the RTL with
mutant 23, and neither reaches the queue (0.7 s and 2.5 s), and a solver
that is not installed fails the check by name. A case for the next bench
must send lane 0's payload words of two frames back to back after a quiet
stretch of stream 0, with the other lanes' errors and the local one within a
few cycles of lane 0's first, as in the trace.

Survivors without a case
------------------------

Each reason below was checked against the RTL. Where it rests on a
simulation, the probe's figures are given.

==========  ======================================  ==========================================================
Level, id   Mutant                                  Why no run at the ports can see it
==========  ======================================  ==========================================================
top 13      ``u_align2.en0`` stuck at 1 in          The mutated select is port 0's chip select, and that port's
            ``~en0``                                write enable is tied on, so the port writes in every cycle
                                                    rather than reading. It writes the deframer's held address
                                                    and word, which are those of the last write, so the entry
                                                    does not change. After a core reset it writes zero to
                                                    address 0 until the lane's first write, and that entry is
                                                    taken only once the lane has written symbol 0 since it
                                                    locked. The write port's read data is not connected
top 24      ``u_combiner.first_q2`` never reset     The core's reset synchronizer holds ``u_combiner`` in reset
                                                    for two core_clk edges after the pin rises, and at each of
                                                    them ``first_q2`` loads ``first_q1``, which the reset holds
                                                    at zero, while ``first_q3`` is still in reset
top 96      lane 2's ``word_index`` never reset     The lane's clear comes from a synchronizer that the core
                                                    reset holds at zero, so it lasts at least two core_clk
                                                    edges after the reset ends, and each of them loads zero.
                                                    The buffer's ``word_valid`` is low meanwhile, so nothing
                                                    reads ``word_index`` before it is loaded
stream 3    ``g_ctx_hist[0]``'s clock inverted at   The entry then loads at the falling edge from
            the cell of ``g_ctx_hist[11]``          ``hist_rdata_r``, which changes only at rising edges, so it
                                                    takes the word that the rising edge would take, half a
                                                    cycle early. A pass reads the entry only after the
                                                    context's count has passed it, one cycle later
stream 28   ``u_filter.window`` never reset         The window's gate is open in reset and the partition's
                                                    sample input registers are held at zero, so every reset of
                                                    the specified length (320 ns with core_clk running, 34
                                                    edges) shifts 18 zeros through the window, whatever it
                                                    held. Only a shorter reset, or one without a running
                                                    core_clk, could show it
stream 95   ``tap_req`` stuck at 1 in the load of   The bridge loads its request fields only when it starts an
            ``tap_wdata_r``                         access, and starts the next only after the acknowledge of
                                                    the last has come back, so the partition's ``tap_wdata``
                                                    input holds from the request until after the unit has
                                                    written the tap
stream 107  ``rst_n`` stuck at 1 in ``!rst_n``      The entry then keeps its start value through reset, but a
            of ``g_ctx_hist[27].gate_enable``       pass issues a tap only when the context's count of received
                                                    words exceeds the entry, and every received word loads its
                                                    entry, so the entry is loaded before any use
stream 109  ``tap_write`` stuck at 0 in             A tap write also starts a bank read, whose acknowledge
            ``!tap_write``, in ``tap_read_start``   reaches the bridge two cycles after the write's. The bridge
                                                    is idle by then, and its next access starts at least five
                                                    core cycles after the first acknowledge, because the
                                                    AXI4-Lite write response must be returned first. The read
                                                    also delays the next pass of stream 3 by up to two cycles,
                                                    and no run writes a tap of stream 3 while it adapts
==========  ======================================  ==========================================================

The release run listed mutant 107 of the partition as a survivor, and its
control score of 17 of 20 counted it. On this branch the check set it aside
as a change of unused reads, without proof, and drew mutant 110 in its place,
which the ``workload`` run catches. The testbench change has no part in
that, since the ruling does not depend on the runs. The reason in the table
holds either way. Mutant 13 of the top had been described as an idle read
port held enabled, while the select it changes is that of the write port.

Scores
------

Both levels were checked on commit 72dfd32, before the merge with the bench
that measures the lanes' rates, with ``signoff run CONFIG --only
lock,design,bench,coverage,mutants -j 4``, one level after the other. Every
item passed at both levels, with the bench's 12 runs passing and the
workload at 4.25 cycles per symbol.

===========  =========  ===========  ===========  ==============================
Level        Draw       Release 1.2  Commit       Survivors at commit 72dfd32
                                     72dfd32
===========  =========  ===========  ===========  ==============================
meq_top      all        26 of 30     27 of 30     13, 23, 24
meq_top      control    19 of 20     19 of 20     96
meq_stream   all        28 of 30     28 of 30     3, 28
meq_stream   control    17 of 20     18 of 20     95, 109 (107 set aside)
===========  =========  ===========  ===========  ==============================

The bars are 85% of the full draw and 70% of the control draw. The check's
lines for the top at that commit::

    PASS  mutants      2 of 2 items passed, 456 s
    90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    11,all,caught,"test=delays,seed=3,verilator+quiet","rtl/meq_align.sv:175: '!rst_n' stuck at 1, in the logic of u_align.g_fwd[1].gate_enable"

and for the partition::

    PASS  mutants      2 of 2 items passed, 325 s
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

On the merged bench (commit c01007e) the same items ran again at both levels,
each into a folder of its own, and every item passed. The top catches 27 of
30 (survivors 13, 23 and 24) and 19 of 20 in control logic (survivor 96);
the partition catches 28 of 30 (survivors 3 and 28) and 18 of 20 (survivors
95 and 109, with 107 set aside). Coverage is unchanged: the top 98.8% of
lines and 98.1% of branches, the partition 100% and 99.2%. Mutant 30 of the
top, which the bench with the lanes' real rates had let survive, is caught
again by the overlap run's two-error case::

    90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    30,all,caught,"test=overlap,seed=12,verilator+quiet", ...

Run times
---------

``tests/run_bench.sh`` ran the twelve runs of the merged bench in 10.2 s
in all. The ``delays`` run takes 1.1 s with the slipping sweep (0.8 s with
the restarts, 0.6 s before the sweep), and the ``overlap`` run 1.5 s.

What was not checked
--------------------

The sweep's delay range is centred on the read point of lane 1 in this run.
A change of the run's lane patterns, delays or the peer's word timing can
move that point out of the range without any run failing, and so can a lane
1 offset that slips less than a word in the sweep's 1,020 frames (the run
fails only below 50 ppm), so the mutant copy and the check must be run again
after such a change. The number of forwards followed by a write was not
counted for the slipping sweep. The ``overlap`` run shows that a two-error
pass happened only through the mutant copy, since its taps are the same
whichever errors pair. The same forwarding registers of
lanes 0 and 2 (``g_fwd[0]`` and ``g_fwd[2]``) get no such case, since the
run has room for one lane's sweep. The reasons in the table for mutants 13,
24, 96, 3, 95, 107 and 109 rest on reading the RTL. That for mutant 11 was
also measured with the probe, which is not part of the repository. The
queued-burst search covers functional mode only, since in test mode every
clock gate is held open and the mutant cannot act. Its lanes are error
sources and not deframers, no lane reset, resynchronization or tap access
takes place in it, and the SRAMs read zero, which changes only data. It was
not run on the top at TAPS 17, 19 or 20.
