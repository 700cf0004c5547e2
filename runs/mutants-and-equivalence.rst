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

The equivalence check (``make equivalence``, ``make equivalence-place``) proves the
synthesized and the placed netlists of both levels equal to the RTL, with the
SRAMs and the partition compared at their pins and ``scan_en`` held at 0.

=================  ===========  =======  ==========================================
Netlist            Result       Time     Conditions
=================  ===========  =======  ==========================================
meq_stream synth   proved       11 s     unknown RTL values free
meq_stream placed  proved       17 s     5,387 tap cells dropped
meq_top synth      proved       3 s      unknown RTL values don't-care, control
                                         rule off (five clocks)
meq_top placed     proved       2 s      as above
=================  ===========  =======  ==========================================

With unknown RTL values left free the top's proof found no answer in 1,172 s
(357 registers that no reset sets stayed unknown), so the top's job takes
them as don't-care. The proof then says nothing about those registers before
their first load, and with the control rule off nothing about glitches on
clocks and resets or about the clock-domain crossings. A netlist with one
gate changed (a nand2 made a nor2) is caught at both levels.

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
