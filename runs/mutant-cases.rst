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
read delay to two frames, puts lanes 0 and 2 at 30 ns, and restarts lane 1's
recovered clock at eight phases against core_clk, 2 ns apart. At each phase
lane 1's delay steps from 96 to 168 ns in 8 ns steps, two frames each, across
the read of the frame's third symbol. The sweep takes frames 6 to 173, and
the run then returns to its read delay of one frame and goes on as before.
The bench's soft-output check judges every valid symbol against the
reference, so a forwarded entry that holds the next symbol's partial sum
fails the run. Lane 1's clock thus runs in eight stretches of about 21
frames, each from a restart. With the other lanes in time at two frames, the
run's valid soft symbols rose from 1,244 to 1,802.

A read delay of one frame cannot forward. There the lane's third symbol
reached the buffer about 11 cycles after its read with the lane at 70 ns, so
no lane delay puts a lane's entry in time, and two frames is the least read
delay at which forwarding happens.

A probe outside the repository (a copy of the bench with hierarchical
references into ``u_align``) counted, in the ``delays`` run on the real RTL,
81 forwards on lane 1, and 9 of them, at two of the eight phases, followed by
a lane-1 write in the next cycle. A copy of the RTL in the build folder with lane 1's gate enable tied
high fails the run with 9 errors, the first of them::

    ERROR at 25210.042 ns (cycle 2678): soft symbol 286 is (695, -989), expected (-1647, -1827)
    9 errors
    BENCH FAIL

The same bench passes on the real RTL.

Survivors without a case
------------------------

Each reason below was checked against the RTL. Where it rests on a
simulation, the probe's figures are given.

==========  ======================================  ==========================================================
Level, id   Mutant                                  Why no run at the ports can see it
==========  ======================================  ==========================================================
top 23      ``g_waiting[0]`` gate enable of         The waiting-burst register loads only when unit 0 asks for
            ``u_regressor`` stuck at 0              a history burst while its last one is still being granted.
                                                    Unit 0 asks once per error of stream 0, and those come
                                                    only from lane 0's word 7, at least eight lane words
                                                    (13.6 core cycles, 13 at the core's edges) apart. A burst
                                                    is granted in 9 cycles plus the cycles lost to the other
                                                    units and to the history writes. In all twelve runs the
                                                    probe found requests at least 16 cycles apart and bursts
                                                    of at most 10 cycles. With the workload's lanes moved to
                                                    50 ns from 1,500 ns, so that all three send their queued
                                                    words back to back, unit 0's requests came 13 cycles
                                                    apart and its bursts
                                                    lasted at most 11. Over 191 such settings (five seeds,
                                                    offsets of up to 54 ns between the lanes) no burst was
                                                    queued, so no case was added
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

The plan asks for a case that queues a history burst behind an active one
(mutant 23), and none could be built at the ports. The probe settings above
are not a proof. A burst of unit 0 that lost four or more cycles to the
other units while lane 0 sent its words back to back would queue the next
one, but no run or probe setting came within two cycles of that. The
regressor's unit bench, which drives the requests directly, is the only
bench that reaches this gate.

Scores
------

Both levels were checked on commit 72dfd32 with ``signoff run CONFIG --only
lock,design,bench,coverage,mutants -j 4``, one level after the other. Every
item passed at both levels, with the bench's 12 runs passing and the
workload at 4.25 cycles per symbol.

===========  =========  ===========  ===========  ==============================
Level        Draw       Release 1.2  This branch  Survivors on this branch
===========  =========  ===========  ===========  ==============================
meq_top      all        26 of 30     27 of 30     13, 23, 24
meq_top      control    19 of 20     19 of 20     96
meq_stream   all        28 of 30     28 of 30     3, 28
meq_stream   control    17 of 20     18 of 20     95, 109 (107 set aside)
===========  =========  ===========  ===========  ==============================

The bars are 85% of the full draw and 70% of the control draw, so the top
now has one mutant to spare. The check's lines for the top::

    PASS  mutants      2 of 2 items passed, 456 s
    90 % (at least 85), 27 of 30 caught (3 others proved equivalent)
    11,all,caught,"test=delays,seed=3,verilator+quiet","rtl/meq_align.sv:175: '!rst_n' stuck at 1, in the logic of u_align.g_fwd[1].gate_enable"

and for the partition::

    PASS  mutants      2 of 2 items passed, 325 s
    90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

Run times
---------

``tests/run_bench.sh`` on commit 72dfd32 ran the twelve runs in 12.1 s in
all, against 12.8 s before the change. The ``delays`` run takes 0.8 s, 0.2 s
more than before, since the sweep adds no frames to it. The check's bench
item took 121 s at the top and 111 s at the partition, building included,
and its mutant item 456 s and 325 s.

What was not checked
--------------------

The sweep's delay range is centred on the read point of lane 1 in this run,
and only two of its eight phases forward with a write after it. A change of
the run's lane patterns, delays or the peer's word timing can move that point
out of the range without any run failing, so the mutant copy and the check
must be run again after such a change. The same forwarding registers of
lanes 0 and 2 (``g_fwd[0]`` and ``g_fwd[2]``) get no such case, since the
run has room for one lane's sweep. The reasons in the table for mutants 13,
24, 96, 3, 95, 107 and 109 rest on reading the RTL. Only those for mutants 23
and 11 were also measured, with the probe, which is not part of the
repository.
