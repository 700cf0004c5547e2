Power recovery
==============

The block draws 271.6 mW at tt on the sign-off workload at release 1.1:
88.657 mW in the top's own run and 45.748 mW in each of the four partitions.
This record breaks that figure down before any change and, once the clock
gates of the specification's section Power recovery after release 1.1 are in,
breaks it down again on the same workload and corner.

Release 1.1 breakdown
---------------------

The tables were written by scripts/power_breakdown.py from the power check of
``signoff run signoff/meq_stream.toml --only power`` and ``signoff run
signoff/meq_top.toml --only power``, each into a folder of its own, on the
release-1.1 layouts (commit 83dc54b) at tt_025C_1v80, mode func, with the
workload test running core_clk at 9.412 ns. The script reads each run's
report.json, power/instances.tsv, routed netlist and activity, and adds 4 mW
for each SRAM instance as the specification's limits do (power.macro_mw). The
top's table counts its four partitions as 4 x 45.748 mW from the partition run
(``--partition``), as the full sign-off run of release 1.1 does.

A unit is the first level of the hierarchy. The clock tree is found by tracing
every register's clock pin back to its clock port through buffers, inverters
and clock gates. A clock cell belongs to a unit when every register it drives,
through further clock cells, is in that unit, and to the shared clock tree
otherwise. Cells outside the clock tree with no hierarchy in their names
(mostly repair, hold and port buffers) go to the unit that all their loads
belong to, or else to the level's own row. That rule moves 1.065 mW at the
partition and 1.889 mW at the top. The script exits with status 1 when its
rows differ from the run's power_mw, or from its sequential, clock,
combinational or macro figure, by more than 0.01 mW, and with status 2 when an
input file or report figure is missing or a line cannot be parsed. The top's
run closes with:

.. code-block:: text

   meq_top power_mw: rows 88.657 mW, sign-off 88.657 mW, difference 0.000 mW, agrees
   meq_top sequential_power_mw: rows 17.834 mW, sign-off 17.834 mW, difference 0.000 mW, agrees
   meq_top clock_power_mw: rows 10.869 mW, sign-off 10.869 mW, difference 0.000 mW, agrees
   meq_top combinational_power_mw: rows 7.785 mW, sign-off 7.785 mW, difference 0.000 mW, agrees
   meq_top macro_power_mw: rows 52.169 mW, sign-off 52.169 mW, difference 0.000 mW, agrees
   with 4 partitions of 45.748 mW from /var/cache/meq/so/p11-meq_stream: 271.649 mW

The partition run closes with the same five lines for its own figures, each
with a difference of 0.000 mW.

A register group is a register's base name, without bit and array indices or
the synthesis suffix. Its clock leaves are the clock cells that drive its
registers directly, and a leaf shared between groups is split by the number of
registers it drives in each. Toggles per cycle is the mean number of output
toggles of the group's registers in one core_clk cycle of the workload.

The partition
~~~~~~~~~~~~~

============================  =====  ========  ========  ========  =======  ========
Unit                          Flops  Flops mW  Clock mW  Comb. mW  SRAM mW  Total mW
============================  =====  ========  ========  ========  =======  ========
u_filter                      1,369     8.982     3.031     9.943    0.000    21.956
u_update                      2,117     7.447     3.314     2.342    0.000    13.103
u_tap_bank                        0     0.000     0.138     0.001    8.108     8.247
port registers and own cells    197     1.300     0.592     0.232    0.000     2.124
shared clock tree                 0     0.000     0.318     0.000    0.000     0.318
total                         3,683    17.729     7.394    12.517    8.108    45.748
============================  =====  ========  ========  ========  =======  ========

The three groups of the specification hold 1,924 of the 3,683 flops and take
9.822 mW of each partition (7.143 mW in their registers and 2.679 mW in their
clock), 39.3 mW over the four. A named group's clock is its share of the
leaves and the branch cells that clock it alone (at release 1.1 a branch of
the update unit's tree served only the context history). The context history
and the taps toggle 0.005 and 0.003 times a cycle, the window 0.206 times.

======================  =====  ========  ========  =============  ========
Register group          Flops  Flops mW  Clock mW  Toggles/cycle  Total mW
======================  =====  ========  ========  =============  ========
u_update/ctx_hist       1,152     3.662     1.484          0.005     5.146
u_update/tap_i + tap_q    432     1.621     0.614          0.003     2.235
u_filter/window           340     1.860     0.581          0.206     2.441
======================  =====  ========  ========  =============  ========

The top ten by power:

=================  =====  ========  =========  =============  ========
Register group     Flops  Flops mW  Leaves mW  Toggles/cycle  Total mW
=================  =====  ========  =========  =============  ========
u_update/ctx_hist  1,152     3.662      1.301          0.005     4.963
u_filter/window      340     1.860      0.581          0.206     2.441
u_filter/operand     300     1.857      0.508          0.228     2.365
u_filter/coeff       120     1.369      0.240          0.440     1.609
u_update/tap_i       216     0.810      0.309          0.003     1.120
u_update/tap_q       216     0.811      0.305          0.003     1.116
u_filter/prod_qi     110     0.725      0.180          0.407     0.905
u_filter/prod_ii     110     0.728      0.172          0.405     0.900
u_filter/prod_iq     110     0.704      0.178          0.405     0.881
u_filter/prod_qq     110     0.706      0.174          0.406     0.880
=================  =====  ========  =========  =============  ========

Of the partition's 252 clock leaves (5.443 mW), 79 drive a single group
(1.384 mW). The rest are shared, mostly between the registers of one unit.

The top
~~~~~~~

=======================  ======  ========  ========  ========  =======  ========
Unit                      Flops  Flops mW  Clock mW  Comb. mW  SRAM mW  Total mW
=======================  ======  ========  ========  ========  =======  ========
u_regressor                 841     4.111     0.489     1.339   19.806    25.746
u_regs                      383     1.285     0.319     0.075    0.000     1.678
g_lane[0]                   324     1.304     0.344     0.420    0.000     2.068
g_lane[1]                   324     1.296     0.319     0.457    0.000     2.072
g_lane[2]                   324     1.289     0.350     0.412    0.000     2.050
u_align                     387     1.973     0.503     0.966   32.364    35.806
u_combiner                  130     0.785     0.042     0.578    0.000     1.405
u_frame_timer                72     0.371     0.030     0.178    0.000     0.579
g_framer[0]                  50     0.284     0.000     0.181    0.000     0.466
g_framer[1]                  50     0.269     0.014     0.128    0.000     0.411
g_framer[2]                  50     0.279     0.000     0.179    0.000     0.458
reset synchronizers          12     0.055     0.000     0.000    0.000     0.055
top's own cells             926     4.533     0.525     2.871    0.000     7.929
shared clock tree             0     0.000     7.681     0.000    0.000     7.681
clock to partitions           0     0.000     0.253     0.000    0.000     0.253
partitions (4 x 45.748)  14,732    70.917    29.574    50.069   32.432   182.992
total                    18,605    88.750    40.443    57.855   84.602   271.649
=======================  ======  ========  ========  ========  =======  ========

The alignment buffer and the regressor are mostly their SRAMs. The row "clock
to partitions" holds the top's clock cells that drive only partition clock
pins. Of the top's 10.869 mW of clock power, 7.681 mW is in cells that drive
registers of more than one unit, so the clock column of each unit at the top
is a lower bound. Only 61 of the top's 440 clock leaves (0.711 mW) drive a
single group.

=============================  =====  ========  =========  =============  ========
Register group                 Flops  Flops mW  Leaves mW  Toggles/cycle  Total mW
=============================  =====  ========  =========  =============  ========
u_regressor/data                 128     0.689      0.259          0.168     0.948
part_hist_rdata                  128     0.651      0.212          0.137     0.864
u_regressor/hist_rdata           128     0.642      0.208          0.137     0.849
u_align/rd_data_q                112     0.592      0.210          0.208     0.802
tap_rdata_b                      128     0.543      0.222          0.003     0.765
part_tap_wdata                   128     0.542      0.212          0.003     0.754
u_align/fwd_data                 112     0.473      0.203          0.000     0.676
g_lane[0].u_lane/u_fifo.entry    136     0.350      0.161          0.018     0.511
g_lane[2].u_lane/u_fifo.entry    136     0.350      0.145          0.019     0.495
g_lane[1].u_lane/u_fifo.entry    136     0.350      0.116          0.018     0.466
u_align/entry_q                   52     0.313      0.093          0.209     0.406
u_align/entry_i                   52     0.297      0.105          0.206     0.403
u_regs/u_bridge.drop_count        64     0.270      0.113          0.000     0.383
psum_q_pipe                       52     0.261      0.086          0.105     0.347
part_samp_q                       40     0.283      0.063          0.499     0.346
=============================  =====  ========  =========  =============  ========

``u_align/fwd_data`` and ``u_regs/u_bridge.drop_count`` do not toggle at all in
the workload, and ``tap_rdata_b`` and ``part_tap_wdata`` toggle 0.003 times a
cycle.

What the tables leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

- Glitch power. The workload's activity comes from a run without cell
  delays, so glitches are in no figure here.
- The SRAMs' own split. Their power is what Liberty states plus the 4 mW rule
  an instance, an estimate that the tables do not break down further.
- Internal, switching and leakage power by row. Every row is total power
  (leakage is 0.010 mW of the partition's 45.748 mW).
- Differences between the four partitions. Every copy is counted at the
  partition run's figure.
- Exact clock leaf power per group. Shared leaves are split by flop count.

The 8 scan lockup latches of the top are counted with its flops. The antenna
diodes (73 in the partition, 235 at the top) report between -181 and +62 pW
each, about half of them below zero, -0.2 nW and -1.1 nW in all, and stay in
the own rows.

Clock gates of release 1.2
--------------------------

Each group whose load rate is far below the clock rate got its own clock gate
at the granularity of its load decode, as the specification's section Clock
gating lists: 55 gates in each partition (commit 09d15df) and 23 at the top
(commit c261a2c). The commit messages quote the breakdown lines above as
their reasons. Every gate is the group's only load enable, so the registers
lost their hold muxes, and its enable is the load condition or-ed with the
asserted reset. The sign-off's count of synthesized cells fell from 19,199 to
16,868 in the partition and from 10,300 to 9,977 in the top's own logic.

Groups left without a gate, with their reasons:

- The deframer's pending bits and the framer's carry bits load a different
  slice of the word in each case of their decode, so one gate cannot be
  their only load enable.
- Registers that load every cycle by their RTL (``u_regressor/data``,
  ``part_hist_rdata``, ``tap_rdata_b``, ``part_tap_wdata`` and the other
  boundary and pipeline registers) have no load rate below the clock rate,
  and gating them would add an enable that the RTL does not have.
- The lanes' elastic buffers, whose entries load one at a time on rx_clk
  (about 0.48 mW a lane), and the register file's drop counters
  (``u_regs/u_bridge.drop_count``, 0.383 mW, not toggling in the workload)
  are outside the units that the specification names for the top.

Function before layout
~~~~~~~~~~~~~~~~~~~~~~

On each RTL change, ``signoff run --only bench,coverage,mutants`` ran at both
levels into folders of their own before any layout, and passed: 15 and 19
bench items, coverage, and the mutant bars. The partition's gate-level runs
(``--only gatesim``) passed on its first layout, and the full sign-off runs
of the release ran them at both levels. Mutant survivors that touch a new
gate, with the reason each survives the locked testbench:

===========================================================  ===================================================
Survivor                                                     Reason
===========================================================  ===================================================
``g_ctx_hist[0]`` gate's clock inverted at the pin of        the entry then loads at the falling edge from a
``g_ctx_hist[11]``'s cell                                    read register that holds its word for the whole
                                                             cycle, so cycle-based simulation sees no change;
                                                             the half-cycle path is left to timing
``u_filter.window`` never reset                              no run of the locked testbench reads a symbol
                                                             whose window still holds its start values; the
                                                             partition's unit bench, from a random start,
                                                             fails on a copy without that reset
``g_fwd[1]`` enable's reset term stuck at 1                  the entry reloads every cycle, and forwarding is
                                                             taken two cycles after a write that the workload
                                                             never makes
``g_waiting[0]`` enable stuck at 0 (reset only)              the locked testbench never queues a burst behind
                                                             an active one
===========================================================  ===================================================

The unit benches, which CI runs, catch the forwarding gates held open and held
closed (``mutant_forward_open``, ``mutant_forward_closed``) and a waiting-burst
gate held closed. A waiting-burst gate held open survives there too, since it
reloads a symbol that has not changed since the burst was queued.

The four-state run of the top stopped catching its bad input (the frame
timer's ``synced`` without its reset). A register behind a gate whose enable
is unknown still loads known data in simulation, so the unknown reached only
gate enables. The run now also checks every gate's enable at each clock edge
once the reset is applied, and the bad input fails again (344 violations).

Layout
~~~~~~

The first layout of the gated RTL came out with a partition one met5 pitch
lower (979.2 um), since the floorplan sized it from its cell area and the
hold muxes were gone. That moved the top's middle band from 205 to 232.2 um.
The floorplan now keeps the partition's 36 pitches of release 1.1 and stops
only if the cells need more, so the outline and arrangement are those of
release 1.1.

On the first layout the top's sign-off failed its antenna check on one net,
``net4178``, which drives ``addr1[0]`` of two alignment SRAMs: met4 side
ratio 885.8 against 400. The router's own check credits the driver's
diffusion and passed it. The ECO stage now checks the routed database with
OpenROAD's checker, as the sign-off does, and puts a buffer before every
macro pin that fails, so that the long wire ends on the buffer's larger
input; on that layout it put two buffers and left no failing pin. On the
36-pitch layout of the release no pin failed and the stage added none.

On the 36-pitch layout the top's sign-off failed its crossing check: the
rx_clk2 run of scan chain 15 ended on ``g_lane[2]``'s write-pointer
synchronizer ``stage1[3]``, whose output then fed the lockup latch after it as
well as the second stage. Scan stitching already kept a synchronizer's first
stage from ending a chain, and now also keeps it from ending a clock domain's
run within one. The chains came out in a new order, and the top was placed
and routed again.

The clock tree was read after each tree was built and on the routed
layouts. Figures at the clock tree are the tree builder's estimates; the rest
are from ``make layout-checks`` on the routed layouts, at ss unless noted.

=========================================  =================  =================  =================  =================
Figure                                     Release 1.1        First layout       36 pitches, first  Release 1.2
                                                              (35 pitches)       scan order
=========================================  =================  =================  =================  =================
power, all levels (tt, workload)           271.649 mW         235.538 mW         234.718 mW         235.663 mW
partition tree at the tree (latency,       1.783-1.841 ns,    1.739-1.966 ns,    1.823-1.927 ns,    as before
skew, wire)                                57 ps, 40,064 um   226 ps, 64,891 um  104 ps, 53,208 um
core_clk skew / insertion, all sinks       0.285 / 3.480 ns   0.372 / 3.596 ns   0.561 / 3.479 ns   0.509 / 3.702 ns
ctl_clk against core_clk (ss)              0.105 ns           0.064 ns           0.155 ns           0.140 ns
flat setup / hold, ss                      0.224 / 0.437 ns   0.337 / 0.451 ns   0.371 / 0.501 ns   0.371 / 0.378 ns
flat setup / hold, ff                      3.369 / 0.134 ns   3.435 / 0.133 ns   3.462 / 0.038 ns   3.418 / 0.113 ns
gating checks, worst setup (ss) / hold     none gated         not read           1.338 / 0.506 ns   1.338 / 0.462 ns
(ff), 251 gates
hold buffers, meq_stream / meq_top         0.376% / 1.053%    0.563% / 1.846%    0.451% / 1.507%    0.451% / 1.572%
partition cells in its free core           75.4%              74.3%              70.5%              70.5%
all levels placed in the core less SRAMs   43.4%              41.1%              40.9%              40.9%
=========================================  =================  =================  =================  =================

The skew grew because the partitions' registers came earlier than the top's.
On the first 36-pitch layout the partitions' gated groups spread from 2.918
to 3.182 ns and the rest from 2.93 to 3.10 ns, while the top's own registers
lay between 3.09 and 3.44 ns. After the new scan order the top's registers
lay between 3.43 and 3.65 ns against partitions from 3.12 ns, and the skew
was 0.619 ns, over the 0.6 ns limit. The arrivals fit a tree that ends each
partition view's longest clock tree path at the top's registers, so that the
partition's registers, which lie between its shortest and longest path, come
early. This cause is inferred from the arrivals alone. The tree builder takes
the sinks' insertion delays into its balance, but neither its documentation
nor its report (latency range, skew and wire over all 3,188 core_clk sinks)
says which of a timing view's two clock tree paths it balances to. The clock balance after the top's tree now puts one clock buffer
before each partition's clock pin, sized among clkbuf_2 to clkbuf_16 so that
the middle of the view's paths (1.770 and 2.032 ns at ss) meets the top's own
registers' mean arrival on placement estimates, and keeps it only where that
comes nearer than without it. Each partition took one buffer (clkbuf_16 or
clkbuf_8), the partitions' registers now lie between 3.31 and 3.70 ns and the
top's flops between 3.37 and 3.61 ns, and the skew is 0.509 ns.

Two other trials were made and not kept:

=========================================================  =================  ======================================
Trial                                                      core_clk skew      Why it was not kept
=========================================================  =================  ======================================
partition tree with its skew bounded at 0.1 ns (and        0.479 ns           one partition leaf net lost its double
0.12 ns, the same tree)                                                       spacing in detailed routing (2.84%)
partition tree bounded at 0.15 ns                          0.619 ns           over the 0.6 ns limit
=========================================================  =================  ======================================

The partition buffers were first tried on the first scan order, one
clkbuf_2 each, which overshot (0.732 ns), and then sized, which gave 0.501
ns but lost the double spacing on six of the top's clock nets in detailed
routing; on the released order they route within the rule. The released
layout keeps 0.091 ns of margin to the skew limit. The top's hold buffers
rose with the new gated leaves: tap read data from the partitions, the
regressor's port-0 write data behind the write-word gate and the register
file's data registers took most of the new ones.

Release 1.2 breakdown
---------------------

The same script on the power checks of release run 1.2 (runs/release-1.2.rst),
on the same workload and corner, gives 235.663 mW for all levels, 13.2% under
release 1.1 and 8.7 mW under the specification's 244 mW. The partition draws
37.210 mW (45.748) and the top's own run 86.823 mW (88.657).

============================  =====  ========  ========  ========  =======  ========
Partition unit                Flops  Flops mW  Clock mW  Comb. mW  SRAM mW  Total mW
============================  =====  ========  ========  ========  =======  ========
u_filter                      1,369     7.980     2.454     9.800    0.000    20.235
u_update                      2,117     2.593     1.279     2.379    0.000     6.251
u_tap_bank                        0     0.000     0.106     0.003    8.099     8.209
port registers and own cells    197     1.160     0.483     0.376    0.000     2.018
shared clock tree                 0     0.000     0.497     0.000    0.000     0.497
total                         3,683    11.733     4.819    12.558    8.099    37.210
============================  =====  ========  ========  ========  =======  ========

The named groups before and after, each with its gates and the branch cells
that clock it alone:

======================  =====  ===============  ===============  ==========
Register group          Flops  Release 1.1 mW   Release 1.2 mW   Saved mW
======================  =====  ===============  ===============  ==========
u_update/ctx_hist       1,152            5.146            0.474       4.672
u_update/tap_i + tap_q    432            2.235            0.318       1.917
u_filter/window           340            2.441            1.424       1.017
total, one partition    1,924            9.822            2.216       7.606
======================  =====  ===============  ===============  ==========

The gated groups of the top, registers and their clock leaves (the gates
themselves are in the clock columns of their units):

=========================================  =====  ===============  ===============
Register group                             Flops  Release 1.1 mW   Release 1.2 mW
=========================================  =====  ===============  ===============
u_align forwarded entries                    112            0.676            0.008
u_regressor even sample and write word        58            0.369            0.099
u_regressor waiting bursts                    40            0.237            0.000
deframers' tag, partial sum and error        180            1.314            0.224
framers' second word                          48            0.316            0.065
u_combiner error tag                           8            0.048            0.004
total                                        446            2.960            0.400
=========================================  =====  ===============  ===============

Over the partition, flops fell from 17.729 to 11.733 mW and clock cells from
7.394 to 4.819 mW; the 55 gates themselves are part of the latter. The
window still loads in 47% of cycles, which bounds its saving. The top's own
cells (mostly hold and repair buffers) rose from 7.929 to 8.735 mW with the
new hold buffers. At the top, flops fell from 17.834 to 16.009 mW and the
clock from 10.869 to 10.531 mW, while the six SRAMs stay at 52.2 mW.
