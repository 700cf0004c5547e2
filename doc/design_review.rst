Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second time later on the same basis. Each
finding below gives the failing case, its severity, the fix that the design
carries or the reason for none, and the test or run that covers it. Findings
R1 to R6 come from the first review, S1 to S5 from the second, O1 to O4
from the review of the corrected outline rule, A1 to A4 from the review
of the area recovery after release 1.0, P1 to P4 from the review of the
power recovery after release 1.1, V1 to V5 from the review of the
verification and hand-off after release 1.2, M1 to M5 from the review of
the clock and SRAM margins after release 1.3, and L1 to L4 from the review of
the core_clk latency after release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - With one tap per cycle on the bank, TAPS above 16 cannot apply one
       error per 17-cycle frame per stream, and a tap access either waits
       for ever or makes the queue drop errors.
     - high
     - Two-entry error queue. A pass applies one or two errors, so the bank
       needs at most TAPS cycles per two errors (20 of 34 at TAPS = 20).
       Tap accesses enter at a pass boundary with priority, and a write that
       meets a pass takes effect after it and loads the tap register.
     - Bench run ``test=workload`` at TAPS 18: an error in every frame on
       all four streams with tap reads, no error dropped, taps equal to the
       model (streams 0 to 2) and to the bench's own update of stream 3. The
       same run and ``test=regs`` at TAPS 8, 16 and 20 (``make taps``, in
       CI): no error dropped, 24, 48 and 60 taps equal to the model. The
       stream unit bench (tests/unit/stream) at TAPS 8, 16, 17, 18 and 20.
       The workload writes no tap during adaptation, so the order of a
       write that meets a pass is tested only in the unit bench.
   * - R2
     - With the read delay in symbols, the error symbol falls at one of four
       frame cycles, and three of four settings put the error on the
       transmit pins 10 to 19 cycles after the alignment read.
     - high
     - Read delay in whole frames (1 to 64). The error symbol is always the
       first read of a frame, at phase 6, and its word is on the pins at
       phase 13 (7 cycles after the read).
     - Bench run ``test=delays``: the error word's phase and tag at read
       delays 1, 17, 63 and 64, changed during traffic. The latency check
       (``make latency``) measures 7 cycles from each error symbol's
       alignment read to its error word on the pins at each of the four
       delays (about 770 error words each), and fails at 8 on a copy of the
       RTL with one more register stage.
   * - R3
     - Comparing only the upper index bits lets stale or unwritten entries
       into the sum with ``soft_valid`` set: a lane that stops without a
       reset, a lane reset early in a superframe, entries never written
       since power-up, and a same-cycle write and read of one address.
     - high
     - Lane lock with a watchdog, a written-since-lock window per buffer from the first symbol
       written after locking, forwarding of a same-cycle write, and a
       symbol with any lane masked has ``soft_valid`` low, zero soft
       outputs and a zero error.
     - Bench runs ``test=lanes`` (stopped lane), ``test=resets`` (lane reset
       early in a superframe), ``test=late`` (delay stepped across the read
       point) and ``test=fresh`` (late in the first 256 symbols after
       locking), and the four-state run (``make fourstate``).
   * - R4
     - A reset of one side of an elastic buffer alone clears one Gray
       pointer while the other keeps its value, so the core side reads
       stale words or reports the buffer full.
     - high
     - Both sides of each buffer are reset from both domains, the core side
       first, and the lane stays unlocked until the next mark.
     - Bench runs ``test=resets`` and ``test=sweep``: each lane reset and the
       core reset alone in mid-traffic at the minimum length of 320 ns, each
       lane's reset alone swept over ten core-cycle offsets after a lane
       word; the lane unit bench (tests/unit/lane). The release edge is swept
       only on lane 1, and the core reset's sweep only against lane 0.
   * - R5
     - Registering ``core_rst_n``, ``test_mode`` and ``scan_en`` at the
       partition boundary puts them in the scan chains and stops a reset
       without a clock.
     - high
     - Only data ports are registered. The partition's reset is the top's
       synchronized reset, asserted asynchronously, and ``scan_en`` gets a
       buffer tree.
     - Bench run ``test=resets``: the core reset asserted while core_clk is
       stopped. The scan shift simulation (``make scan`` and ``make
       scan-fourstate``) shifts a pattern through all 16 chains of the routed
       netlists, the four partitions' included, in two and in four states;
       each chain returns it after exactly its traced length (1,227 or 1,228
       flops in a partition, 964 to 967 at the top).
   * - R6
     - The SRAM LEFs block met1 to met4, so a partition with only met1 rails
       and met4 straps cannot reach its tap bank's supply ring.
     - high
     - Every SRAM gets met5 straps across its ring. The partition's supply
       pins are met5 straps at the top's pitch and offset, which the top's
       straps continue.
     - The floorplan check in CI shows every supply pin connected at both
       levels. The sign-off's grid, macros and ir checks pass on the routed
       layouts of both levels (first full pass), and so do its power and ir
       checks with the supplies fed only at the met5 straps' west and east
       ends (``make ir-edge-feed``: 0.104% in the partition, 0.352% at the
       top).
   * - S1
     - A lane or control reset clears flops asynchronously that running
       core_clk logic samples, so a valid error can be taken with
       half-cleared data, or a half-cleared alignment write can land.
     - high
     - A lane reset reaches the core side through a synchronizer and clears
       it synchronously, and the rx side only after that. Registers that
       the other of ctl_clk and core_clk samples are cleared at an edge of
       their own clock.
     - Bench runs ``test=resets`` and ``test=sweep`` (lane and control
       resets in mid-traffic) and ``test=regs`` (control reset swept over 16
       offsets of a tap access).
   * - S2
     - A reset of one side during a tap access hangs AXI4-Lite or returns a
       late reply as the data of a later read.
     - high
     - The control reset cancels the core side's request and reply. A core
       reset answers an accepted access with SLVERR, and accesses while the
       core is in reset or clearing its taps get SLVERR at once.
     - Bench run ``test=regs``: core reset swept over 28 cycle offsets and
       control reset over 16 offsets of a tap access, and an access in the
       first cycle after each reset.
   * - S3
     - After a core reset the tap bank keeps trained words while the tap
       registers clear, and after power-up a pass adds gradients to random
       words.
     - high
     - After each core reset the update unit clears the bank entries and
       the tap registers before any pass or access, and software reloads
       the taps.
     - Bench run ``test=regs``: tap read-back of zero after a core reset, and
       SLVERR before TAPS_READY.
   * - S4
     - Applying 55% to cells plus SRAMs gives an outline of about half as
       much area again as the stated 4.3 mm2.
     - medium
     - The rule now applies 55% to the standard cells of all levels after
       scan over the top's core less its SRAMs, which gives the goal of at
       most 4,150,000 um2. The outline was made as small as the partitions
       allow (findings O1 to O4): 2,894.3 x 1,827.8 um, 5,290,354 um2, 27.5%
       over the goal, which stays open in signoff/pending.
     - Floorplan attempts of runs/floorplan-attempts.rst; the die-area goal
       in the full sign-off.
   * - S5
     - Eight lost payload words shift every later partial sum by four
       symbols with matching index bits, for up to a superframe.
     - high
     - The deframer checks that the tag advances by one each frame and
       drops lock otherwise. A change of a peer's read delay relocks the
       same way.
     - Bench run ``test=lanes`` (eight payload words removed on lane 1, a
       peer's read-delay change on lane 2), the lane unit bench and the
       model's deframer tests. Where the lost words start inside a frame, up
       to three partial sums and one error of that frame are wrong before the
       next tag shows the slip; this weakness stays.
   * - O1
     - At 4.15 mm2 each partition gets about 0.56 mm2 with no channel, its
       cells would place at about 78% and route at about 87%, and the routed
       cells of all levels already fill 60% of the free core.
     - high
     - Confirmed and sharpened: four partitions side by side need at least
       2,709 um of core width beside the narrowest SRAM stack, against
       2,519 um. The partition is held to 65% beside its bank (547.4 x
       1,142.4 um die, routed at 65.1%). Three arrangements were tried and
       the smallest that routes was released, 5.29 mm2. The goal stays open.
     - Floorplan attempts 1 to 3 (runs/floorplan-attempts.rst); sign-off run
       9 of runs/outline-closure.rst with the die-area goal listed.
   * - O2
     - Rotated SRAMs leave 19 um gaps for their pin faces, and far read pins
       overload the macros' outputs.
     - high
     - Every SRAM stays in R0 or MX. The floorplan check refuses any other
       orientation and any macro whose orientation differs from the
       floorplan's.
     - Floorplan check at placement of both levels in CI, and
       ``make check-floorplan-bad`` (a history SRAM turned to R90 fails it).
   * - O3
     - Rotated SRAMs put their met4 supply sides parallel to the met5
       straps, so at most one supply of each can be joined.
     - high
     - As O2. Every SRAM's ring is crossed by met5 straps of the top's grid.
     - Sign-off grid and IR-drop checks at both levels, and the edge-fed IR
       drop of ``make signoff``.
   * - O4
     - With the history SRAMs in the north row, only about 52 um stays open
       for the east-west traffic of at least 265 nets.
     - high
     - The released arrangement does put the history SRAMs in the north row,
       with a band of 138 um between them and the partitions across the full
       width. The floorplan check wants at least 120 um clear of macros.
       That band is the congested part of the layout: 15,263 tracks over the
       adjusted capacity, none over the real tracks, and detailed routing
       ends with no violation. A taller band lowers the adjusted overflow
       (1,465 at 200 um) for 0.6% of die area per 10 um.
     - Global-route overflow and congestion maps of attempts 1 and 3, with
       the band study of attempt 3; ``make check-floorplan-bad`` (a band
       narrowed to 97 um fails it).
   * - A1
     - Once the south band is narrow, only the two gaps beside the stacked
       alignment SRAMs cross it on met1 to met4, and two 20 um gaps hold
       about 90 tracks at the global router's adjusted capacity against
       about 112 nets that must pass the upper SRAM.
     - high
     - The nets were counted on the placed top (``scripts/pass_nets.tcl``):
       152 pass the upper SRAM, all 111 signal nets of the lower one and the
       41 of the upper one's read port. At 2.28 tracks per um of met2 and
       met4 at the adjusted capacity less the met4 straps, each gap needs
       33.4 um, and the strap clearance of the partitions' edges makes both
       35.9 um.
     - ``make grt-judge`` on the released layout: global-route overflow over
       the real and adjusted tracks, congestion map, pass-net count
       (runs/area-recovery.rst); detailed routing ends with no violation.
   * - A2
     - The 34 test nets enter on the south edge, whose channels the narrow
       south band removes.
     - medium
     - The test ports face the middle band: those of partitions 0 and 1 and
       top chains 0 and 1 on the west edge, the others on the east edge. The
       pin order, its table in the integration notes and the floorplan
       check's pin sides follow.
     - Floorplan check of pin sides (``make check-floorplan``,
       ``pin-order-bad`` in CI); scan shift through all 16 chains on the
       routed netlists (``make scan``, ``scan-fourstate``); shift-mode
       timing in both full sign-off runs.
   * - A3
     - At 120 um the middle band cannot keep the double spacing on every
       clock net; at 130 um release 1.0 lost it on 80.
     - medium
     - The band is 205 um, since the height left by the aspect limit goes to
       it. The global router keeps the rule on every clock net, and padding
       round the trees' cells and the top's cells keeps the detailed
       router's single-spaced wire under 2% of each net's wire away from its
       pins (at most 0.89%).
     - ``make clock-rules`` in the layout checks and CI, with
       ``clock-rules-bad`` on fourteen bad inputs.
   * - A4
     - The review's section named the rules it keeps by finding numbers that
       the plan's floorplan list does not carry.
     - low
     - The specification's Floorplan section names the rules it keeps (SRAMs
       in R0 or MX, the clear middle band of at least 120 um) and replaces
       the 65% rule with the measured partition limit.
     - None needed.
   * - P1
     - A gate that stays open changes no output while its registers keep
       their hold muxes, so the locked testbench cannot catch such a mutant.
       Each partition gains about 55 gates, and release 1.1 sat one mutant
       over the top's bar with survivors of this kind.
     - high
     - Every new gate is its group's only load enable and its registers have
       no hold mux, so a gate that stays open reloads data. Gate enables
       feed no functional logic. The mutant draw ran at both levels on the
       changed RTL before any layout and passed. Survivors that touch a new
       gate are listed in the power-recovery record with their reasons; the
       forwarding gates held open or closed and a waiting-burst gate held
       closed are caught by the unit benches, and a waiting-burst gate held
       open reloads a symbol that has not changed since its last load.
     - The sign-off's mutant check at both levels; ``mutant_forward_open``,
       ``mutant_forward_closed`` and the waiting-gate case of the unit
       benches (``make ci-units``).
   * - P2
     - A gate enabled only by its group's load condition is closed in reset.
       In gate-level runs from random starts a reset that starts low never
       falls, so the tap and window flops would keep random values while
       the model takes the taps as zero.
     - medium
     - Every new gate's enable is its load condition or-ed with the asserted
       reset of its domain, so the gated flops see clock edges in reset.
     - The sign-off's gate-level runs at both levels and the four-state
       reset run (``make fourstate``).
   * - P3
     - Every SRAM port is already enabled only when used, and the SRAMs'
       views charge every edge whatever the select does. The plan's split
       of the partition's power did not add up to its figure.
     - medium
     - The SRAMs are left alone. The split comes from the sign-off's own
       power run at tt, by unit and register group, with flops, clock cells,
       other cells and SRAMs apart.
     - ``scripts/power_breakdown.py``, which fails unless its rows add up to
       the sign-off's figures; its tables for release 1.1 and 1.2 in the
       power-recovery record.
   * - P4
     - One gate per tap pass saves little, since a pass writes back in about
       half the cycles and the update unit's gate is open in about three
       quarters of them.
     - low
     - One gate per tap, from the decode that the write-back and the tap
       write already have. The taps and their clock fell from 2.235 to
       0.263 mW a partition.
     - Per-group power before and after in the power-recovery record.
   * - V1
     - A rate check on the mean period over a whole run fails the lanes run,
       whose lane 0 clock stops for ten frames, and the runs that ask for no
       offset, whose peers ran 25 ppm fast of the bench's core_clk. The
       peers took an offset only when their clocks started or through
       ``set_ppm``, so eight runs that assigned one later ran their lanes at
       the nominal rate.
     - high
     - Every run applies its offsets through the peer's ``set_ppm``, against
       1.7 times the bench's core_clk period, and states each lane's offset,
       zero included; both signs and both 100 ppm ends are among the runs.
       Each lane's rate is judged for every stretch at a constant rate, from
       the first edge after an offset is set or a clock restarts, with stops
       left out. A stretch more than 1 ppm from its offset, or too short to
       be resolved to 0.1 ppm, fails the run.
     - The rate lines of all twelve runs (worst deviation 0.0077 ppm); the
       ``offset`` and ``short`` bad inputs of ``make bench-bad``.
   * - V2
     - The top's bench already has the twelve runs that the sign-off allows,
       so a new run for each survivor fails the design check. The deframer's
       ``word_index`` and the combiner's ``first_q2`` without reset cannot be
       seen at the ports.
     - high
     - New cases go into existing runs: the forwarded-entry case in the
       delays run and the two-error pass of stream 0 in the overlap run.
       Survivors that no run at the ports can reach are listed with their
       reasons in the record of the mutant cases.
     - The sign-off's design and mutant checks at both levels.
   * - V3
     - The elastic-buffer run's occupancy probe binds RTL names (the write
       pointer, the full and available flags) that synthesis flattens or
       removes, so on the routed netlist the run cannot build and
       ``make signoff`` fails.
     - high
     - On the routed netlists of the top and its partitions the run leaves
       the probe out and is judged by the bench's own verdict and the lanes'
       status registers (FIFO_HIGH below the FIFO depth, no lock loss) in
       each of its four settings. The occupancy figures stay those of the
       RTL run.
     - ``make elastic-netlist`` in ``make signoff`` and CI, with
       ``elastic-netlist-bad`` on damaged netlists and result files.
   * - V4
     - At 100 ppm a lane moves by one word about once in 1,000 frames, so a
       run of a few hundred frames sees at most one such correction, and a
       reset window holds one only by chance.
     - high
     - The peer model sends one payload word an rx_clk cycle early or late
       on command, by dropping or adding a skip word. Each run that resets a
       lane or the core, changes a read delay or locks on a mark places one
       correction of each sign on every lane within a few frames of that
       event, prints when, and fails if a placed correction is not made.
       The elastic buffer stores no skip word, so these cases move its fill
       by one word while the event is handled.
     - The correction lines of the runs that hold those events (416 made in
       all); the ``unmade`` bad input of ``make bench-bad``.
   * - V5
     - The flat top bounds the reset pins from the pin, without clock
       insertion, while a timing view counts from the clock pin with
       insertion inside its arcs, so no view can agree with the flat bound
       within 0.05 ns.
     - medium
     - The reset rows leave the hand-off comparison with that reason
       printed, and the 4.5 ns allowance is gone. The integration notes, the
       top's functional hand-off SDC and its timing views say that the modem
       top times no reset pin against a clock and that the 5 ns bound is
       closed inside the block by its own sign-off.
     - ``make handoff-compare`` at both corners, with
       ``handoff-compare-bad``; the integration notes' Resets section.
   * - M1
     - The partition view's clock paths are written under the functional
       constraints' 5% derates, so the shortest and longest differ by about
       10% of insertion even when the registers are balanced. A script that
       adds leaf delay until the two paths meet would push the early sinks
       past the late ones.
     - high
     - Balance inside the partition is judged on arrivals without derate,
       and nothing trims the partition's leaves against its view. The view's
       session writes the partition's mean, earliest and latest register
       arrival with and without derates beside the view.
     - The clock-tree check's copy figures without derates on every run,
       and the partition's arrival file (runs/clock-balance.rst).
   * - M2
     - At release 1.3 the earliest core_clk sink is an alignment SRAM on
       the tree builder's macro tree and the latest a tap bank's read clock,
       so balancing gated against free branches moves neither end.
     - high
     - The clock-tree check names both end sinks and each copy's mean
       offset from the top's registers. The SRAM clock pins leave the
       macro tree and hang on copies of register-tree leaves at both
       levels, and the cell before each copy's clock pin is sized on the
       extracted layout against that copy's arrivals, counting the pin's
       slew.
     - ``make clock-tree`` before and after, with the attempts in
       runs/clock-balance.rst.
   * - M3
     - Both levels' constraints feed synthesis and the partition's views, so
       adding the SRAM derates after the clock work would rebuild both
       levels and move every clock figure already read.
     - high
     - The derates went into all four constraint files first, both levels
       were rebuilt on them with the clock flow of release 1.3 and read,
       and the clock work started from that layout.
     - The order of commits f7458f8 and d45cf14 (derates, build read in
       runs/sram-derates.rst) before the clock work.
   * - M4
     - A clock net made by a script that inserts a buffer carries no
       non-default rule unless the script gives it one, and the clock-rule
       check failed only nets that lost a rule or were named as the tree
       builder names them.
     - high
     - Every script that makes a clock net gives it the tree's rule, the
       layout flow gives the rule to every clock net above the registers,
       and the check fails any clock net above the registers without it.
       The routed layout's ECO stage routes again any clock net that lost
       the rule in detailed routing.
     - ``make clock-rules`` on the release layouts, and
       ``clock-rules-bad`` with an inserted clock buffer whose net lacks
       the rule (runs/clock-rule-all.rst).
   * - M5
     - The timer takes pulse width and minimum period from the SRAM views
       without any derate, and the views' tables stop at 0.04 ns of input
       slew while the SRAM pins see up to 0.79 ns at ss.
     - medium
     - The constraints give the SRAM clock pins the scaled pulse widths,
       the specification gives the scaled minimum periods against the
       clock period, and the README names the slew range that no view
       covers.
     - The sign-off's pulse-width report (2.051 ns at the tap bank),
       ``make sram-derates`` with ``sram-derates-bad``, and the
       specification's SRAM derates table.
   * - L1
     - The late end of the insertion is the top's own padding: the tree
       builder balances against the view's late clock path, written under
       the 5% derates, so the top's registers end after the copies, and the
       ECO then slows every copy's entry cell to meet them.
     - high
     - The partitions' clock pins leave the tree builder's nets, so that
       its tree serves the top's registers alone, and get a trunk of six
       clock inverters from the core_clk port. The tree stage and the ECO
       balance the copies and the top on the middles of their sink ranges
       without derates, from the partition's table at the pin's slew, by
       delay cells ahead of the earlier side; no copy is slowed to meet the
       top. The clock-tree check writes the latency's parts and their gap to
       the builder's estimate.
     - ``make latency-points`` on the release 1.4 layout and on both
       release 1.5 top builds (runs/latency-parts.rst), and the ECO
       report's balance table.
   * - L2
     - The copies alone span about 0.36 ns of the 0.40 ns skew aim, and the
       top's own registers spread 0.25 to 0.49 ns from build to build.
     - high
     - The clock-tree check reads the skew in three parts on every build:
       each copy's sink range with its SRAM pins, the copies' middles
       against the top's, and the top's own spread. The copies are trimmed
       on their middles. The copies' late tail and the tap bank's write
       clock were left in the partition's tree, since the aim is met with
       the partition unchanged, and are listed as a weakness.
     - The clock-tree check's three parts on both release 1.5 top builds
       (runs/latency-parts.rst).
   * - L3
     - The top's worst setup path at ss ran from the core reset
       synchronizer's last stage through the synchronized reset's buffer
       chain, 13 to 24 stages deep, into a waiting-burst clock gate's
       enable, and moved by 1.3 ns between placements.
     - high
     - The enable-logic pins that take a synchronized reset get a branch of
       their own at the tree stage (flow/meq_top/reset_enables.tcl), a few
       buffers from the synchronizer with one buffer or inverter beside
       each group of gates, and the stage reports each gate's lead over its
       registers and its enable's slack.
     - The flow's gating check and the sign-off's setup on both release
       1.5 top builds (runs/latency-parts.rst, Reset into the gate enables).
   * - L4
     - A second top build on another partition's views would be trimmed
       against that partition's clock table and prove the aims for a layout
       that is not handed off.
     - high
     - ``make top-second`` builds the top again in a folder of its own on
       the partition and views of the first build, whose checksums it
       writes and checks again afterwards, with another placement seed, and
       runs the clock-tree check, the latency points, flat timing and the
       hold buffers on it against that partition.
     - The second build's record with the partition's checksums
       (runs/latency-parts.rst, Release 1.5, second build).
