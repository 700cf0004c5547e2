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
