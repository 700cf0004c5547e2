Antenna diodes in the flat timing and the mcon probe in the flow
================================================================

Both runs below read the routed layouts of commit c3eb44e. Its top differs
from run 8's, so the flat figures here are not those of run 8.

Antenna diodes in the flat timing
---------------------------------

The flat timing check read the flow's own final netlists, which leave out
every cell that the flow counts as physical, the antenna diodes among them.
The extracted parasitics still name the diodes' pins, so on reading them the
timer reported each such name as not found, and the diodes' pin loads were
missing. The check now reads netlists that scripts/export_level.tcl writes
from each level's final database. They leave out only the cells without a
signal pin (fill, tap and decap), and keep the diodes: 72 in meq_stream and
220 in meq_top, 508 in the flat design. The probe counts the names of the
parasitics that the netlists lack, and the check fails on any.

Both columns use the same extracted parasitics:

======================================  ====================  ====================
Figure                                  Flow's netlists       Netlists with diodes
======================================  ====================  ====================
names of the parasitics not found       2,424 (ss), 2,356     0 and 0
                                        (ff)
check                                   FAIL                  PASS
setup WNS, ss / ff                      0.228 / 3.185 ns      0.228 / 3.185 ns
hold WNS, ss / ff                       0.437 / 0.112 ns      0.437 / 0.112 ns
drivers without parasitics              652, none loaded      652, none loaded
largest change of a reported path       none                  -29.7 ps (ss) and
                                                              -9.5 ps (ff), setup
                                                              from ``rx_data2[12]``
                                                              to lane 2's
                                                              ``pin_data[12]``
                                                              (8.085 to 8.056 ns)
paths through a partition's ports       none                  117 of 160 changed
                                                              (ss), at most -16.3 ps
clock sinks later                       none                  1,608 of 18,625, by
                                                              at most 1.8 ps (ss)
                                                              and 0.6 ps (ff)
clock trees, Gray buses                 core_clk 0.347 /      unchanged to 1 ps
                                        3.769 ns, ctl/core
                                        0.287 ns, Gray 0.934
                                        / 0.090 ns (ss)
======================================  ====================  ====================

The diodes change no summary figure. The largest change is on the net from
an input pin (``rx_data2[12]``) that carries a diode. ``make
flat-timing-bad`` runs the probes on the flow's own netlists and must see the
check fail. ``make layout-checks-bad`` also holds a fact file in which the
count of missing names is raised from 0.

The mcon probe before detailed routing
--------------------------------------

The router's mcon keep-outs come from a table, now
flow/common/hidden_mcons.txt, with one entry for the reset pin of
sdfrtp and one for the set pin of sdfstp. flow/common/pre_drt.tcl runs
scripts/hidden_mcons.py on every cell of the block before it places the
keep-outs, and stops the flow when a cell in use has a hidden mcon that the
table does not keep out, or when an entry matches a cell in use but lies on
none of its hidden mcons. The global and detailed routing stages are redone
when the table or the probe changes.

The step alone, run on the global-route database of each level:

==========  ================  ============  ==============  ====================
Level       Library cells     Hidden mcons  Keep-outs       Keep-outs before
            probed                          placed          the change
==========  ================  ============  ==============  ====================
meq_stream  163 (1 SRAM not   5             1,453           1,453, same places
            probed)
meq_top     153 (partition,   6             819             819, same places
            2 SRAMs not
            probed)
==========  ================  ============  ==============  ====================

``make hidden-mcons-bad`` runs the same step with the sdfrtp entry removed
from a copy of the table. At both levels it stopped before placing any
keep-out, in 1.5 s (meq_top shown):

.. code-block:: text

   sky130_fd_sc_hd__sdfrtp_1 RESET_B: mcon 6.505 0.765 6.675 0.935, NOT IN THE TABLE
   sky130_fd_sc_hd__sdfrtp_2 RESET_B: mcon 6.505 0.765 6.675 0.935, NOT IN THE TABLE
   sky130_fd_sc_hd__sdfrtp_4 RESET_B: mcon 6.505 0.765 6.675 0.935, NOT IN THE TABLE
   hidden mcons: 6 in 6 of 153 library cells in use; not library cells, so not probed: meq_stream, sky130_sram_1kbyte_1rw1r_32x256_8, sky130_sram_2kbyte_1rw1r_32x512_8
   hidden mcons: 3 faults

The routing stages were not run again with the new step, so its place in a
full flow run is first seen in the next CI run. The keep-outs it sets were
compared on the global-route databases only. The probe looks at mcons inside
a signal pin's li1 shapes of the standard cells; macros are not probed.
