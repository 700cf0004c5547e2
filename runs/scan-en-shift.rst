scan_en in the shift mode
=========================

Until release 1.5 the shift constraints of both levels held ``scan_en`` at
the constant 1, the func constraints held it at 0, and the layout flow left
it free but false-pathed its setup. Its buffer tree, from the port to the
scan-enable pins of every scan flop of the top and of the four partitions,
therefore had no arrival check in any mode: the comments above the flow's
false path said that the shift mode timed it, which was not so.

Change (commit 372b535): the shift constraints of both levels no longer set
``scan_en``; it is a core_clk input with the shift budget of the
specification's port limits (0 to 12 ns from the mean clock arrival), so the
shift mode times its changes on entering and leaving shift into every scan
flop, the setup over the 40 ns shift cycle at ss and the hold at ff. The
partition's timing views are written without the flow's false path, so they
carry a setup arc on ``scan_en`` beside the hold arc, and the top's shift mode
times the tree up to the partitions' pins through them. At the top, paths
from core_clk to the rx_clk domains lose their shift-mode exception: the
tester gives all clocks in phase at the pins, ``scan_en`` reaches the lanes'
rx flops, and the later core_clk launch holds those paths. The first try kept
the exception, and the shift mode failed on it by 16.192 ns at ss
(``scan_en`` into lane 2's buffer words against the crossing's 5.0 ns bound,
which counts the port's 12 ns of budget); the rx_clk-to-core_clk crossings
keep theirs.

scripts/scan_en_paths.tcl reports ``scan_en``'s worst setup and hold slack
into each clock's registers and at each partition pin, from a sign-off run's
database and parasitics (a report, not a check). On the release 1.5 layouts
(routed DEFs 9e5243b3... and dfaa7afa..., the sign-off's own extraction) with
the constraints of release 1.5 it finds no path from ``scan_en`` at all, at
either corner. With the new constraints, on the same layouts and on those of
release run 1.6 (commit fa8d152, routed DEFs 9e5243b3... and 6af1867b..., the
release run's own sign-off databases), slack in ns:

=============================  =====================  =====================
Endpoints                      release 1.5 layout     release 1.6 layout
                               hold ff / setup ss     hold ff / setup ss
=============================  =====================  =====================
core_clk registers             0.412 / 13.629         0.485 / 13.017
ctl_clk registers              0.507 / 21.538         0.579 / 21.550
rx_clk0 registers              1.322 / 19.733         1.405 / 17.962
rx_clk1 registers              1.311 / 20.322         1.390 / 20.039
rx_clk2 registers              2.102 / 18.732         1.926 / 18.253
partition pin, g_stream[0]     1.176 / 16.992         1.936 / 14.920
partition pin, g_stream[1]     1.160 / 16.873         1.457 / 15.682
partition pin, g_stream[2]     2.274 / 13.629         2.560 / 13.017
partition pin, g_stream[3]     1.682 / 15.345         2.023 / 14.561
inside meq_stream (own run)    0.544 / 20.179         0.544 / 20.179
=============================  =====================  =====================

The worst setup into core_clk at the top is the path to a partition's pin,
whose setup arc the view now carries. Inside the partition the worst hold is
at a context-history word of the update unit; its layout is the same in
both columns (routed DEF 9e5243b3...). The partition's sign-off now times 20,224 endpoints where release 1.5
timed 16,541 (the scan-enable pins in the shift mode), with 6 exceptions
where it had 7 (the case analysis on ``scan_en``). The release record gives
the shift mode's figures of both levels.
