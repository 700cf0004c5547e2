Mutants and equivalence
=======================

Mutants
-------

The sign-off command's mutants check draws 30 mutants over all modules and 20
more in control logic, and needs 85% and 70% caught.

==========  ========  ===========  ===========  ==============================
Level       Commit    All          Control      Note
==========  ========  ===========  ===========  ==============================
meq_top     efb219a   25 of 30     14 of 20     survivors in the age check,
                                                reset synchronizers, an idle
                                                SRAM enable
meq_top     57f9e70   27 of 30     15 of 20     after the 'ages' run and the
                                                stronger sweep and workload
                                                checks
meq_stream  57f9e70   27 of 30     17 of 20
meq_top     4d2b9fb   27 of 30     16 of 20     after the arbiter's index fix
meq_stream  4d2b9fb   26 of 30     17 of 20
==========  ========  ===========  ===========  ==============================

On commit 0ae1f09 the top's check stopped before drawing: with no mutant, the
runs ``workload`` and ``ages`` failed on the RTL as the check reads it. The
round-robin search of the history arbiter indexed its request and turn
vectors with 2-bit casts (``turn[b][2'(u + k)]``), which that reader turned
into unknowns, so bursts went ungranted. Verilator's own reading, which the
bench uses, gave the intended modulo-4 wrap. The index is now written as
``(u + k) % 4``, and the two readings of the arbiter then agreed over 200,000
random cycles. The check was run again on commit 4d2b9fb (table above).

Top survivors left at 57f9e70, with the reason none is seen at the ports in
the functional mode: the alignment write port's idle reads (13), whose data
nothing uses; ``first_q2`` and ``data_valid`` without reset (23, 30), which
load from reset registers within the two cycles of synchronized reset;
``word_index`` without reset (96), which the deframer's clear also resets;
``psum_due`` before synchronization (110). Survivor 105 (a history read port's
owner bit) can be seen when two units ask one buffer in the same cycle, and
93 and 104 were not reached; these three want better tests.

The five survivors 93, 104 and 105 (top) and 9 and 12 (meq_stream) were then
applied by hand to a copy of the current RTL and run against the strengthened
testbench of commit 4b59419. 104 (lane 0's deframer writing on 7 words a
frame) is killed by ``fresh``, 105 by ``workload`` and ``ages``, 9 (one error
value dropped in stream 3) and 12 (the low saturation of the I accumulator at
-32766) by ``ages``. 93 (a unit's waiting symbol not reloaded when it asks in
the cycle that a burst ends) cannot be reached: a unit with a burst waiting
has two requests outstanding and cannot ask again until the first burst's
last word returns, at least 4 cycles after the burst ends, and a counter in
the copy found the condition in no run. The sign-off command draws its
mutants anew on each RTL, so these numbers do not carry over to later draws.
Mutants in streams 0 to 2 are judged only against the model's cases, which
never saturate, so mutants like 9 and 12 placed there would survive.

Equivalence
-----------

The equivalence check proves the synthesized, placed and routed netlists of
both levels equal to the RTL (``make equivalence``, ``equivalence-place`` and
``equivalence-route``), with the SRAMs and the partition compared at their
pins. The placed and routed netlists are compared in functional mode, with
``scan_en`` held at 0 and the scan outputs left out. The routed netlist is
written from the final database without its fill, tap and decap cells, which
have no signal pin. Its antenna diodes stay in. They drive nothing, and the
check fails unless they are exactly the cells that the proof sets aside. The
top's job has the control rule off because the top has five clocks.

Runs on the layouts of commit c3eb44e with 4 threads, times as the check
prints them (writing the routed netlist takes under a second). CI's
``ci-equivalence``, with the bad inputs of the routed netlists, took 42 s.

=================  ========  ======  ============================================
Netlist            Result    Time    Conditions
=================  ========  ======  ============================================
meq_stream synth   proved    5 s
meq_stream placed  proved    6 s     5,404 tap cells dropped by the check
meq_stream routed  proved    5 s     32,834 fill and 5,404 tap cells left out,
                                     72 antenna diodes set aside
meq_top synth      proved    2 s     control rule off
meq_top placed     proved    4 s     control rule off, 21,851 tap cells dropped
meq_top routed     proved    5 s     control rule off, 181,720 fill and 21,851
                                     tap cells left out, 220 antenna diodes set
                                     aside
=================  ========  ======  ============================================

Each bad input must end with exit 1 (not equivalent):

==========  =====================  ==============================  ======
Level       Target                 Change                          Time
==========  =====================  ==============================  ======
meq_stream  equivalence-bad        nand2 ``_09642_`` made a nor2   37 s
meq_top     equivalence-bad        nand2 ``_216_`` made a nor2     5 s
meq_stream  equivalence-route-bad  hold buffer ``hold1849``        2 s
                                   (clkdlybuf4s50_1) made an
                                   inverter
meq_top     equivalence-route-bad  hold buffer ``hold5401``        1 s
                                   (dlygate4sd2_1) made an
                                   inverter
==========  =====================  ==============================  ======

``equivalence-route-bad`` also adds one diode on ``core_clk`` to the routed
netlist, which the database does not hold. The proof passes, and the run
must fail on the count of cells set aside (73 against 72 antenna diodes at
meq_stream, 221 against 220 at meq_top, 5 s each).

With the control rule off, the top's proof says nothing about glitches on
clocks and resets or about the clock-domain crossings.

Unknown RTL values at the top
-----------------------------

From commit 606a53c to commit d9ab9e4 the top's job took unknown RTL values
as don't-care, because with them left free the proof of the synthesized top
had found no answer in 1,172 s. The job file put this down to the
registers that no reset sets. The cause was the history arbiter's
round-robin search in meq_regressor, which indexed its turn and request
vectors with 2-bit casts (``turn[b][2'(u + k)]``). The reader that builds the
proof's reference keeps the sign of the integer sum through the cast, so the
indexes 2 and 3 read as -2 and -1, which name no element, and those reads
gave unknown values. The unknowns reached the registered grant data and the
alignment entries. Commit b88e3ff wrote the index as ``(u + k) % 4``, and the
reference of that RTL holds no such unknown.

The top was synthesized again from each RTL and proved with unknown values
free:

===========================  ===============  ================================
RTL                          Netlist          Result
===========================  ===============  ================================
606a53c                      synthesized      no answer within a 900 s
                                              budget (the search stopped at
                                              590 s)
b88e3ff (index changed       synthesized      proved in 2 s
only)
c3eb44e                      synth, placed,   proved in 2, 4 and 5 s
                             routed
===========================  ===============  ================================

Both jobs therefore leave unknown RTL values free, and no unknown of the RTL
may take whatever value serves the proof.

Survivors of the draw on commit 1607611
---------------------------------------

CI's draw on commit 1607611 left 27 of 30 (90%) and 17 of 20 control mutants
caught at the top, and 28 of 30 (93%) and 17 of 20 at meq_stream. Each survivor
was applied by hand to a copy of the RTL and run through all 11 runs.

==========  ==========  ========================================  ========================================
Level       Id          Mutant                                    Result
==========  ==========  ========================================  ========================================
meq_top     109         ``psum_due`` window stuck at 1            killed by ``traffic`` (both seeds) since
                                                                  commit 9234dfc, which ends the run with a
                                                                  resynchronization 2 cycles late: old
                                                                  partial sums would go out as slot 0
                                                                  with a mark
meq_top     96          lane 2's ``word_index`` never reset       not seen in functional mode: the
                                                                  deframer's clear holds it for at least
                                                                  two edges after reset
meq_top     93          waiting symbol not reloaded               not reachable (see above)
meq_top     13, 23, 31  see above                                 not seen at the ports (see above)
meq_stream  19          ``scaled_im[8]`` stuck at 1 in the        equivalent: bit 8 never decides whether
                        saturation compare                        a 17-bit value exceeds 4095 (all 2^17
                                                                  values compared)
meq_stream  96          ``tap_req`` stuck at 1 in the field load  equivalent at the top: the bridge holds
                                                                  the fields until the acknowledge
meq_stream  107         a tap write also starts a read            equivalent at the top: the second
                                                                  acknowledge comes while the bridge is
                                                                  idle, and the next access waits for the
                                                                  AXI4-Lite write response
meq_stream  103         update unit's clock gate always open      timing only: the unit starts one cycle
                                                                  sooner from idle, within the specified
                                                                  bounds, and is not seen
meq_stream  4           filter clock gate's test enable stuck     test mode only, which the functional
                        at 0                                      bench never enters
==========  ==========  ========================================  ========================================
