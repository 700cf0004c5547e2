Hand-off view checksums and commit stamps
=========================================

``make handoff`` now ends by listing the SHA-256 of its 24 views in
build/handoff/views.sha256, and ``make handoff-sums-compare`` names every view
that differs, is missing or is extra between two such lists. The runs below
show which views are rebuilt byte for byte. The release's list is
runs/handoff-views.sha256, which the integration notes render as their table
(View checksums).

Builds compared
---------------

Each list was compared with that of release run 1.3. The release's list and
those of the CI build and of release run 1.2 were written from their build
folders after the runs, since those runs predate the list. The comment line
that names the release's commit gives the stamp that the new script would
have written when the views were built, because ``--record`` had rewritten
runs/signoff.csv by then. Builds A and B ran ``make handoff`` at e0a92f8 with
the new scripts, on copies of release run 1.3's routed databases, GDS,
netlists and SPEF in a build folder of their own. The scripts and constraints
that write the views are those of 1c59579.

=========================  ======================================  =======  ==========================
Build                      Routed layouts                          Threads  Views the same
=========================  ======================================  =======  ==========================
CI build                   from the RTL, in a clone of its own     4        24 of 24
                           (now at e0a92f8, whose layout inputs
                           differ from 1c59579 in a comment)
build A                    copies of release run 1.3's             4        24 of 24
build B                    copies of release run 1.3's             1        24 of 24
release run 1.2 (dc167ab)  from the RTL, same DEFs as 1.3          4        20 of 24
=========================  ======================================  =======  ==========================

The four views that release 1.2 differs in are the top's functional SDC and
its three timing views, which release 1.3 gave the notes on the reset pins
(four comment lines in the SDC, three in each timing view for each of the
five pins). Nothing else differs::

  differs  meq_top/meq_top.func.sdc
  differs  meq_top/meq_top_fast.lib
  differs  meq_top/meq_top_slow.lib
  differs  meq_top/meq_top_typical.lib
  FAIL handoff-sums: 4 views do not match, 20 of 24 the same: meq_top/meq_top.func.sdc differs, ...

What is and is not reproducible
-------------------------------

The flow's own GDS is not reproducible. Between release run 1.3 and the CI
build, the merged GDS of the partition differs in 2,160 bytes and that of the
top in 3,222. Read record by record, the only differing records are the
library header and 359 and 536 structure headers, which carry the time of
writing. The routed DEF, database, netlist and SPEF of both levels are the
same files. The hand-off GDS is written from the flow's GDS with the
timestamps turned off, so both hand-off GDS files are the same as the
release's, and nothing had to be changed to make them reproducible.

The LEF, Liberty, SDC and SPEF views name the router and its version in their
first lines, the SDC also the libraries that were read. The SPEF's date is
empty and the SDC is written without a timestamp. These views are
reproduced with the same router version, and a rebuild with another version
differs at least in those lines. The netlists carry no header. The
integration notes list this per view.

Commit stamps
-------------

The crossing report of release run 1.3 named its build as ``1c59579-dirty``,
because ``--record`` had rewritten runs/signoff.csv before the report was
written. The report and the elastic-buffer results now name the commit and
each file that differs from it, marked as changed, new or deleted. The report
leaves its own file out, since its earlier text is what it replaces. Read in
a clone at 1c59579 with release run 1.3's runs/signoff.csv and crossing
report copied in:

=================================  ==================  =========================================
Stamp                              Before              After
=================================  ==================  =========================================
crossing report, layout paragraph  ``1c59579-dirty``   ``1c59579 with runs/signoff.csv changed``
hand-off view list                 none                the same form, in a comment line
=================================  ==================  =========================================

A tree whose state cannot be read now fails the run with its reason, where
the elastic-buffer results used to record ``unknown``. ``make
source-state-bad`` shows it on a copy of the script below the top of the work
tree and on a git folder that does not exist.

Bad inputs
----------

``make handoff-sums-bad`` failed all twelve of its bad inputs::

  FAIL handoff-sums: 1 view does not match, 23 of 24 the same: meq_stream/meq_stream.func.sdc differs
  FAIL handoff-sums: 1 view does not match, 23 of 24 the same: meq_top/meq_top.v missing
  FAIL handoff-sums: 2 views do not match, 22 of 24 the same: meq_stream/meq_stream.func.sdc differs, meq_top/meq_top.v missing
  FAIL handoff-sums: 1 view does not match, 24 of 24 the same: meq_top/meq_top.def extra
  FAIL handoff-sums: build/handoff/sums_bad/cut.sha256 line 6 is not parsed: ...
  FAIL handoff-sums: build/handoff/sums_bad/twice.sha256 names meq_stream/meq_stream.func.sdc twice
  FAIL handoff-sums: build/handoff/sums_bad/empty.sha256 names no view
  FAIL handoff-sums: missing list build/handoff/sums_bad/absent.sha256
  FAIL handoff-sums: 1 view does not match, 23 of 24 the same: meq_stream/meq_stream.lef differs
  FAIL handoff-sums: missing view build/handoff/sums_bad/partial/meq_top/meq_top.gds
  FAIL handoff-sums: build/handoff/sums_bad/no_run.sha256 does not name its run
  FAIL handoff-sums: build/handoff/sums_bad/no_table.rst does not hold exactly one pair of the table's comment lines
  PASS handoff-sums-bad: all 12 bad inputs failed

The ninth case adds one space to the partition's abstract, and the tenth
lists a folder without the top's GDS. The last two give the table a list
that names no run and a copy of the integration notes without the table's
first comment line.

Not checked
-----------

- No build with another version of the router, of KLayout or of the kit was
  made, so the claim that such a build differs only in the version lines is
  not tested. It may differ in content as well.
- The builds ran on one machine. A build in another folder is covered (the CI
  clone and builds A and B), another machine is not.
- The sums show that a view is the same file. They say nothing of a view's
  correctness, which the hand-off checks and the comparison with the flat top
  cover.
- The crossing report still stamps the layout paragraph with the state of the
  tree when the report is written, not when the layout was built, since the
  flow's results carry no stamp of their own.
