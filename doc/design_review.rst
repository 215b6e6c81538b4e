Design review
=============

The plan was read against the requirements in three independent passes that
had no part in writing it, each working concrete cases through the plan; their
findings are R1 to R12. A second reading of the plan against the requirements,
in which nothing was run, raised the cases C1 to C6. The plan of release 2.0
(the 1.1 GHz grade) was read in one more pass against the budgets and the
records of releases 1.0 to 1.2, which raised S1 to S4. The plan of the
16-sample derivative ``rast16`` (release 3.0) was read in one pass against
the requirements and the whole plan, which raised T1 to T3. The plan of
release 4.0 (``rast16`` at 1.1 GHz) was read in two passes against the
requirements, the whole plan, the locked limits and the records of releases
2.0 and 3.0. The first worked the move of ``rast16`` to 0.909 ns through the
plan and files as they stood before the section was written, and the second
read the section itself with the first one's findings known. They raised U1
to U3 and V1 to V4, of which V3 was rejected. The plan of release 4.1 (spare
cells in ``rast16``) was read in one pass against the requirements, the
whole plan, the specification, the flow scripts and the records of release
4.0, which raised W1 to W4. Each row gives the failing
case, its severity, the fix or the reason for none, and the testbench run
(``+test=NAME``) or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A primitive crosses the near plane and two unsplit ones follow back to
       back. The split was known only after its last vertex, so the followers'
       tiles left first, and both wanted the reciprocal.
     - serious
     - Classify decides for the whole triangle before it is serialized. The
       next primitive waits while a split is pending, the splitter is busy or
       the stack holds a subtriangle. The splitter owns the reciprocal while
       classify's input is held.
     - ``split`` (full-rate followers, second guard-band split, tile order)
   * - R2
     - ``tile_ready`` registered before use showed each tile for two cycles,
       so tiles were duplicated, and lost under random back-pressure.
     - serious
     - The raw ``tile_ready`` pops the two-entry output register. A
       registered copy drives the queue's reads and the stall.
     - ``backpressure`` (held high, toggling, random, every tile counted)
   * - R3
     - One triangle of 32x32 tiles, then small ones. Edge setup filled the 64
       records while the walker stayed on one, and overwrote an unread one.
     - serious
     - The front end also stops on "setup queue almost full" (48 of 64),
       registered in the stall copies, with the lag and the records in flight
       counted.
     - ``bigtri``
   * - R4
     - The plan's latency rows added to 40 of 42 cycles at 16 samples per
       cycle and 44 at 8.
     - serious
     - Flow-through paths in all three queues, used only while a queue is
       empty and its reader waits. The specification budgets each stage for
       every allowed size.
     - ``workload`` (FIGURE latency_cycles, locked goal of 42)
   * - R5
     - In 200 broadcast bits, samples near a steep edge at the guard band's
       scale were tested wrongly and the exact zero of the top-left rule was
       lost.
     - minor
     - Widths derived in the specification; the tile value is saturated to
       the range one tile can reach, which never changes a sample's sign.
     - ``corner`` (edges at the guard band's extremes, samples on edges and
       vertices)
   * - R6
     - Input queue with two free entries and a stalled reader: three
       handshakes in a row were accepted and the third overwrote an entry.
     - minor
     - The count takes the entry at the registered handshake and
       ``prim_ready`` is loaded from its next value.
     - ``backpressure`` (queue filled with ``prim_valid`` held high)
   * - R7
     - A commit while ``tile_ready`` was low: the core acknowledged only after
       draining the front end, so ``apb_pready`` stayed low for the whole
       back-pressure period.
     - serious
     - The core captures the committed set one cycle after it sees the
       request, whatever the stall, acknowledges at once, and applies it at
       the next primitive boundary.
     - ``commit`` (10,000 cycles of ``tile_ready`` low, APB writes during it)
   * - R8
     - Commit A, write part of B, then a core reset alone: the core's fresh
       copy came from the write registers, a set never committed.
     - serious
     - A committed set in the APB domain that only a commit or ``apb_rst_n``
       changes; the commit and the post-reset fetch copy only that set.
     - ``reset_config``
   * - R9
     - An APB reset while a commit is pending let the core copy the reset
       values.
     - serious
     - The core captures within a few core cycles of the request, while the
       committed set is stable. An APB reset before the capture cancels the
       commit, one after it has no effect.
     - ``reset_handshake`` (APB and core reset in each cycle of the
       handshake)
   * - R10
     - v0 = (0, 0, -1), v1 = (0, 0, 2^30), v2 = (2^30, 2^30, 2^30): with a
       shared exponent of 30 the near plane rounds to zero in the aligned
       format, and the new vertex got w = 0.
     - serious
     - The near-plane test uses the FP32 w; the specification gives the
       aligned width, the near plane in aligned units and one unit as the
       smallest w of a new vertex.
     - ``split`` (shared exponents 12 and 30, this case included)
   * - R11
     - A setup queue centred at x = 90 um covered the south entry and left
       61% density west of it against 24% east.
     - minor
     - The setup queue is placed by cumulative cell area, its west edge at
       0.57 of the width, with the south entry west of it.
     - first placement's density and congestion, in ``runs/``
   * - R12
     - Sign-off adds 2 and 4 mW to each macro's Liberty power, about 66 mW of
       macro power against 22 in the plan, most of it in the west strip.
     - minor
     - Straps over the macros sized for the sum, each macro clock gated by its
       access enable.
     - static IR drop of the first full pass, in ``runs/``
   * - C1
     - Software holds ``rst_n`` low, writes the configuration and commits.
       The core cannot acknowledge, so ``apb_pready`` stays low and the
       system can hang.
     - serious
     - The core's reset state is synchronized into ``apb_clk``. While it is
       active, a commit updates only the committed set and completes at once.
       The core fetches that set after release.
     - ``reset_config`` (commit while ``rst_n`` is held low)
   * - C2
     - With a toggle request, an APB reset after an odd number of commits
       looked like a new request and loaded reset values into the core.
     - serious
     - Four-phase level request. Only a rising request captures, and a reset
       can only lower it.
     - ``reset_config`` (APB reset after one to four commits)
   * - C3
     - Resets asserted straight at the pin reach synchronous-reset flops as an
       untimed input, so a commit could be torn by unequal reset delays.
     - serious
     - Both assertion and release pass through the two-flop synchronizer of
       their clock, and its output is timed to every flop. The minimum reset
       lengths include the synchronizer.
     - static timing of the reset paths; ``reset_handshake``
   * - C4
     - A commit changed triangles already accepted but still in the input
       queue, and software could not tell when a commit was safe.
     - serious
     - STATUS.idle (port register, input queue and front end through edge
       setup empty). Software stops input and waits for it before a commit
       that must take effect at a known primitive.
     - ``commit`` (exact switch after STATUS.idle)
   * - C5
     - The two-entry output register overflowed when ``tile_ready`` fell
       during a burst, because reads already in flight had no place.
     - serious
     - A queue read is issued only when the output register will have a
       free entry after the reads in flight have landed.
     - ``backpressure`` (burst with about ten tiles queued)
   * - C6
     - With the reader stalled and ``prim_valid`` held high, ``prim_ready``
       fell one cycle late and a 129th primitive overwrote the oldest.
     - serious
     - The count includes the port register and the head register, so
       exactly 128 primitives are accepted with the reader stalled (127 in
       the memory and one at the head), and ``prim_ready`` stays low until a
       place is free.
     - ``backpressure`` (queue filled with the output stalled)

ECO 1
-----

The first draft of ECO 1 (a drained bit in STATUS and a revision in INFO,
with no request) was read against the requirements and the plan in one pass
that had no part in writing it, hunting faults in operation, at limits and
in the budgets. Its findings D1 to D8 were checked and the change was
redesigned around a drain request. The ``drain`` run and the drained check
of the second bench are part of the ECO's testbench patch, and the ECO's
layout record is r14.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A drained block accepts one primitive and primitive assembly stops.
       STATUS is read within the synchronizer's lag and still shows the old
       1, so ``clk`` is stopped with the triangle in the front end.
     - serious
     - CONTROL.drain lowers ``prim_ready``. STATUS.drained reads 1 only from
       a value that the core sampled after it saw the request, guarded in the
       APB domain by a 0 seen since the request rose.
     - ``drain`` (one-tile triangle at twelve offsets around the request
       with STATUS read back to back; request, withdrawal and new request in
       consecutive accesses)
   * - D2
     - A one-tile triangle into an empty block passes the setup queue's
       flow-through register. For that cycle every "empty" term is true, so
       drained loads 1 while the tile is ten cycles from the east edge.
     - serious
     - Drained is the AND of the valid bit of every register that can hold
       work, listed by name in the specification, flow-through registers
       and reads in flight included.
     - drained check of the second bench (every ``clk`` cycle, RTL and the
       synthesized netlist); ``drain`` (the one-tile directed case)
   * - D3
     - An ECO flop clocked from the nearest leaf lands behind a clock gate.
       With reads only, the synchronizer never gets an edge and drained never
       rises. Scan shift opens every gate and hides it.
     - serious
     - Each new flop hangs on an ungated leaf of its clock, found by query,
       with no gate between its clock pin and the root.
     - ECO record r14 (clock path, insertion delay and skew of each new
       flop); ``drain`` on the final netlist
   * - D4
     - Drained reads 1 and ``clk`` stops, then software commits. The core
       never acknowledges and ``apb_pready`` holds the bus. The same happens
       if ``clk`` stops inside a capture window or a core reset release.
     - serious
     - Drained needs the core out of reset with a working set and no
       handshake or unapplied set outstanding, and STATUS.drained needs no
       commit in flight on the APB side. ``clk`` must run during a commit,
       a reset release and a change of ``drain``.
     - ``drain`` (a commit, a core reset, an APB reset and both resets in
       each phase of the handshake, again with ``clk`` stopped)
   * - D5
     - The block is drained with ``prim_ready`` high and ``clk`` stops.
       Primitive assembly sees ``prim_ready`` high and counts a triangle as
       sent that the block never captures.
     - serious
     - The request holds ``prim_ready`` low until it is withdrawn, and the
       restart order is ``clk`` first, then ``drain`` = 0.
     - ``drain`` (``prim_valid`` held high through a drain, a clock stop and
       the restart, under back-pressure, every tile checked)
   * - D6
     - The frozen comparison fails on the removed gates of the changed read
       data cones and on the fill that new cells displace.
     - minor
     - The ECO starts before fill, fill is not compared, the removed gates
       are listed with their reason, and cells removed has a goal.
     - ECO sign-off, frozen check (r14)
   * - D7
     - The output register's term runs about 250 um, and a present-cycle
       handshake term would start at ``prim_valid`` with 450 ps of input
       delay.
     - minor
     - Repeaters are allowed and counted. The handshake term is replaced by
       ``prim_ready`` low, a register.
     - ECO record r14 (timing of the new paths by class)
   * - D8
     - An APB reset alone while drained reads 1 makes it read 0 for some
       cycles with no handshake, against the first draft's rule that it
       stays 1.
     - minor
     - The specification states that the APB reset clears ``drain`` and
       that drained reads 0 after it until a new request has drained.
     - ``drain`` (STATUS read as the first access after each reset)
   * - S1
     - The 0.909 ns budget took release 1.0's path classes from a layout
       with 4.5% SLVT cells, where it had 8.1%. Most of release 1.2's SLVT
       cells already sit on the arithmetic cones, release 1.2 misses
       0.909 ns by 66 ps, the stall copies keep 2 ps, under the flow's own
       setup margin, and two classes (setup queue control, the shared
       reciprocal into the splitter) were missing from the list.
     - serious
     - The budget is restated with these figures. Closure by the layout
       alone is likely, not certain. The stall class is repaired like the
       arithmetic classes, and one timing-only RTL change is kept in
       reserve after the layout attempts.
     - baseline of release 1.2 at 0.909 ns by class (r20), record of each
       layout attempt (r21)
   * - S2
     - Release 1.2's goals (30.19 mW, 1.282 mW of leakage, 5.0% SLVT) fail
       at 1.1 GHz with every target met, since the cells' switching alone
       raises the power and leakage crosses 1.282 mW at about 8.9% SLVT.
     - serious
     - Release 1.2's goals stay in its commit. Release 2.0 sets its own
       from a baseline at the new period before its first layout.
     - goals of r20, and the goals and own-goals checks of release 2.0's
       sign-off
   * - S3
     - Synthesis reads the functional constraints, so 0.909 ns changes the
       netlist on the fixed outline, whose floorplan check allows 56%
       at most, about 470 um2 of growth.
     - minor
     - The plan states the growth budget and the record compares the two
       netlists.
     - netlists compared in r20 (+144.0 um2); floorplan check on the first
       layout of r21 (55.75%)
   * - S4
     - The hold margin at global route was to come from the router against
       sign-off on this job's layout, but the recovery stage changes the
       netlist after global route, so the comparison would measure two
       netlists (up to +34 ps on release 1.2) and pad every end within that.
     - minor
     - The margin is measured on a layout of this job routed with the
       recovery stage off.
     - the margin's record in r21
   * - T1
     - The derivative's design description spells the define differently
       from ``rast.v``, or one tool does not get it. Every step then builds 8
       samples under the name ``rast16``, the bench measures 8 cycles a tile
       and passes at 8 x 8 = 64, and sign-off passes.
     - serious
     - The locked limits hold ``rast16`` to 16 samples and 4 cycles a tile
       and ``rast`` to 8 and 8. Every tool takes the define from the one
       design description, and ``rast.v`` stops elaboration on any size
       other than 8, 16 or 32.
     - bench figures against the locked goals of both levels; the run with
       the define misspelt, which fails (r23)
   * - T2
     - Release 2.0 is shown unmoved once. A later fix in logic that both
       sizes build, or a closure setting of the derivative in a shared flow
       script, moves its netlist or layout, and CI, which stops at global
       placement, compares nothing with r22.
     - serious
     - The derivative's closure settings stay in its own flow settings. CI
       holds the synthesized ``rast`` netlist to release 2.0's. A change to a
       file that both builds read is followed by a flow run of ``rast``
       compared with r22's final DEF. A fault in shared logic stops the
       derivative.
     - ``make check-netlist`` in CI, seen to fail on a changed netlist; the
       ``rast`` flow runs after each shared change (r23, r27, r29, r30),
       and from the clean checkout of release 3.0 (r31)
   * - T3
     - A setup queue at 0.53 of the derivative's width leaves the west band
       about 14,460 um2 against the 15,080 um2 in which the front end closed
       at 1.0 GHz, and puts the extra density on the tightest classes.
     - minor
     - The west band keeps its area. The setup queue's west edge is computed
       from the front end's cell area and the input queue's macros at
       release 1.2's density, near 112 um (0.54 of the core width).
     - the derivative's first placement: density and congestion maps and
       the worst paths by class (r24)
   * - U1
     - ``rast16``'s period moves to 0.909 ns in the lock. A clone of
       release 3.0's commit, whose ``rast16`` limits still give 1.0 ns, then
       fails ``signoff lock`` beside the new lock, and the rebuild route
       through the main branch builds the 1.1 GHz layout and signs it off
       under release 3.0's name.
     - serious
     - Release 3.0 is rebuilt only from a clean clone of bb08ea0 in a folder
       with no lock beside it, judged by the limits committed there. The
       rebuild table of the release history drops the main branch for it.
     - r35: release 3.0 rebuilt once from a clean clone of bb08ea0 with no
       lock beside it
   * - U2
     - The rebuild row of release 2.0 named bb08ea0. Once the lock moves,
       the ``rast16`` limits of that commit differ from the locked ones, so
       ``make signoff`` there stops at ``LOCK FAIL``.
     - minor
     - The row names the main branch at release 4.0's commit or later, or an
       earlier commit in a folder with no lock beside it.
     - r35: release 2.0's final DEF from the release commit, compared with
       r22's
   * - U3
     - ``rast16``'s period is written in five places. Sign-off ties four of
       them to the limits or to each other but not the ``+period_ns`` of the
       further bench runs, so the gate checks, the drain run and the reset
       runs could stay at 1.0 ns on a 0.909 ns part and pass.
     - minor
     - The period is set once for the level in its flow settings and once in
       the sign-off configuration's ``[vars]``, and ``make check-period``
       fails when any of the five places gives another value.
     - ``make check-period`` in CI, seen to fail on a changed drain run,
       clock target and flow period (commit e24512d)
   * - V1
     - The floorplan check reads the placed design, where release 3.0 stands
       at 54.99%. The room under 56% is therefore about 270 um2, 3% of the
       synthesized cells, not the 5% that the floorplan's reading suggests,
       and release 2.0 ended at 55.75% after the same change of period. A
       growth above about 3% would fail CI on a locked outline.
     - minor
     - The room is stated on the placed check. The baseline records the
       synthesized growth and the placed reading, and a netlist over 56% is
       brought back in synthesis before any layout.
     - r32: 199.7 um2 of synthesized growth and 55.83% on the placed
       check; the floorplan check on every layout of the job
   * - V2
     - The flow places the setup queue from the synthesized front end's
       area. A netlist grown at 0.909 ns moves both SRAMs about 1.6 um east
       without a report, although the plan keeps release 3.0's macro places.
     - minor
     - The level's flow settings hold the setup queue's west edge at release
       3.0's place (``RAST_SETUP_QUEUE_X`` = 112.050 um).
     - r32: the grown netlist puts the west edge at 114.1 um by area;
       r34c and r35: the nine macro places of the final DEF equal release
       3.0's
   * - V3
     - The main testbench was taken to be outside the lock.
     - rejected
     - None. The lock holds ``tb/rast_tb.sv`` and ``tb/rast_gate_checks.sv``
       beside the RTL, the model, both SDCs and the limits (34 files).
     - ``signoff lock``
   * - V4
     - The power estimate raised the cell power by 10% and kept the macro
       power fixed, where release 2.0 measured +17% and +0.9%, which gives
       about 35.2 mW. The section also named the coefficient broadcast as
       new at this period, though release 2.0 had already closed it there
       (-65.1 ps in r20).
     - minor
     - Estimates from r20's ratios. The tile walker, release 3.0's worst
       class, is named as the class watched first.
     - r32: the baseline by class at 0.909 ns (the tile walker worst at
       -65.2 ps) and the goals set from it; release 3.0's layout at
       0.909 ns measured 33.57 mW, under both estimates
   * - W1
     - The scan stitch and restitch take every ``SDFH*`` instance, so each
       spare flop would join a chain with its scan enable tied low, load its
       data pin (0) in shift mode and fail the scan shift on every ``clk``
       chain with a spare. Skipping the spares instead would fail the
       floorplan check's full-scan item, which wants every scan flop on a
       chain.
     - serious
     - The stitch and restitch skip ``spare_*``, the full-scan item lists
       the spare flops apart with the reason and fails if one is on a
       chain, and the chains keep release 4.0's lengths.
     - r37 to r39: 40 spare flops listed apart, chains of 765, 764 and 443
       flops as in release 4.0, the scan shift through 16 chains; the
       spare check's chain item, seen to fail on a stitched spare
       (``make LEVEL=rast16 test-spare-check``)
   * - W2
     - The clean-up of buffers left on old scan links, at the clock-tree
       stage, destroys every buffer whose output drives nothing, whatever
       its placement status, so every group would lose its buffer.
     - serious
     - The clean-up skips ``spare_*``. The spare check runs on the database
       after the clock tree as well as on the final DEF.
     - r38 and r39: the spare check after the clock tree and on the final
       DEF, 40 complete groups
   * - W3
     - A control fix the size of ECO 1 needs four ``apb_clk`` flops, but
       every spare flop was on ``clk``. Using one as an APB flop would move
       its clock pin to the other tree and change both trees' sinks, which
       a later frozen check's clock-tree item fails.
     - serious
     - At least four groups within reach of the APB registers and
       configuration synchronizers carry their flop on the ``apb_clk`` root
       net. The spare check counts spare flops by domain, and the
       ``apb_clk`` skew is held as before.
     - r38 and r39: 36 spare flops on ``clk`` and 4 on ``apb_clk``, 13
       groups within 15 um of the APB registers and synchronizers; the
       clock metrics of both clocks in r39
   * - W4
     - The floorplan check counts every cell against 54% within 2 points,
       and release 4.0 reads 55.83%, so 0.17 points (about 46 um2) remain
       on the locked outline. Spares at 1% of the cell area would give
       56.2%, and the draft took the spares out of the check to make them
       fit.
     - serious
     - The spares count in the check. The group count is derived from the
       room before layout (40 groups), the places from release 4.0's
       placement, and the distance outside the control logic widens first
       when the room cannot hold the groups that the distances need.
     - r37 to r39: 55.98% to 55.99% on the floorplan check with the
       spares counted; the spare check's distances (15 um for the control
       logic, 42 um for the rest)
   * - E1
     - The error was keyed on ``drain``. Drain, read drained, stop ``clk``,
       then an APB reset (or both resets, since the core reset needs ``clk``
       edges to act) or a CONTROL write of 0 clears ``drain``, and a COMMIT
       write starts the handshake and holds ``apb_pready`` low until the
       next APB reset.
     - serious
     - The key is the APB side's synchronized copy of the core's drained
       bit, which has no reset and changes only after ``clk`` edges, so it
       stays 1 for the whole stop. The specification gives the lag after
       ``drain`` is cleared in ``clk`` and ``apb_clk`` edges.
     - The bench's drain run on the patched copy: APB reset, both resets
       and a CONTROL write of 0 with ``clk`` stopped, each then COMMIT,
       ending with the error within two ``apb_clk`` cycles, and a commit in
       the lag refused and one after a STATUS read taken; the same run
       fails on release 4.1's RTL with ``apb_pready`` stuck low (r41)
   * - E2
     - Revision 2 answers with an error uses that revision 1 documents and
       tests (reconfiguring a drained block with ``clk`` running, and the
       orderings in which the block drains before a commit). The draft's
       replacement, clear ``drain`` then commit, lets primitive assembly
       hand over primitives with the old set, and a key on ``drain`` also
       refused commits during a core reset.
     - serious
     - Only commits into a drained block are refused. The interface
       document lists the withdrawn sequences with their replacements and
       has a shared-resource row for a COMMIT write meeting a drained
       block, an APB reset and a clock stop.
     - The withdrawn drained-and-stopped commit became a check of the error
       followed by its replacement sequence (source held, drain cleared,
       STATUS.idle read, commit, later primitives on the new set); commit
       first then drain, and a commit during a core reset, taken as in
       revision 1 (bench drain run, r41)
   * - E3
     - The draft moved the main branch's RTL, bench and model to revision
       2, opened the lock and put the [frozen] table into the level's own
       configuration.
     - serious
     - As for ECO 1: the main branch and the lock stay release 4.1's,
       revision 2 is a patch set in ``eco/`` applied to a copy, and the ECO
       has its own configuration with the same locked limits. make rebuilds
       release 4.1 and checks its final DEF against r39's before the metal
       stage.
     - ``make LEVEL=rast16 signoff`` from a clean checkout: release 4.1's
       final DEF equal to r39's, then the ECO's sign-off (r42)
   * - E4
     - With revision 2 on the main branch, CI's netlist digest of ``rast``
       would fail, ``make signoff`` at ``rast`` would lay out an unplanned
       revision 2, and older releases' clones would fail their lock.
     - serious
     - Removed by E3's fix. Level ``rast``, release 2.0 and the lock are
       untouched.
     - CI on every landing; release 2.0's netlist digest and final DEF from
       the release clone (r42)
   * - E5
     - The pre-check compared the resynthesis with release 4.1's netlist
       cell by cell outside ``u_apb_regs``, which a flat netlist with
       generated names cannot support, and the draft had no way out if
       the structure differed.
     - serious
     - The pre-check compares each register's fan-in cone by cell type and
       connection, with names ignored. If any cone differs, sign-off's
       equivalence check compares the final netlist with release 4.1's
       synthesized netlist with the same patch table applied by the same
       stage, the own proof shows that netlist equal to the resynthesis,
       and sign-off's rtl check ties the final netlist to revision 2's RTL.
     - The pre-check found 7,417 endpoints restructured by the resynthesis,
       so the second route held: the patched release netlist proved equal
       to the resynthesis register by register, sign-off's equiv and rtl
       checks and the final proof pass (r41)
