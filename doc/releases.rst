Releases
========

Wilhelmite-RAST is delivered as one flat ASAP7 hard macro. Its LEF macro and
Liberty cell are named ``rast`` in every release, since a chip holds one
rasterizer. The releases differ in the size of the coverage array, the core
clock and the layout. Releases 1.1 to 4.1 and 2.1 carry the revision 1
RTL, and releases 4.2 and 4.3 revision 2. Releases 2.1 and 4.3 add the
mended reset logic (section Releases 4.3 and 2.1).

.. list-table::
   :header-rows: 1

   * - Release
     - Level
     - Samples a cycle
     - ``clk``
     - Outline
     - Revision
     - State
   * - 4.3
     - ``rast16``
     - 16 (a tile every 4 cycles), 40 spare groups
     - 1.1 GHz
     - 206.550 x 139.320 um
     - 2
     - current, built by the main branch
   * - 4.2
     - ``rast16``
     - 16 (a tile every 4 cycles), 11 spare gates used
     - 1.1 GHz
     - 206.550 x 139.320 um
     - 2
     - made in metal on release 4.1, rebuilt from commit 76f3f7f
   * - 4.1
     - ``rast16``
     - 16 (a tile every 4 cycles), 40 spare groups
     - 1.1 GHz
     - 206.550 x 139.320 um
     - 1
     - the base of release 4.2, rebuilt from commit 76f3f7f
   * - 4.0
     - ``rast16``
     - 16 (a tile every 4 cycles)
     - 1.1 GHz
     - 206.550 x 139.320 um
     - 1
     - the 1.1 GHz grade without spare cells, rebuilt from its commit
   * - 3.0
     - ``rast16``
     - 16 (a tile every 4 cycles)
     - 1.0 GHz
     - 206.550 x 139.320 um
     - 1
     - older grade of the 16-sample block, rebuilt from its commit
   * - 2.1
     - ``rast``
     - 8 (a tile every 8 cycles)
     - 1.1 GHz
     - 203.526 x 137.160 um
     - 1
     - current, built by the main branch
   * - 2.0
     - ``rast``
     - 8 (a tile every 8 cycles)
     - 1.1 GHz
     - 203.526 x 137.160 um
     - 1
     - rebuilt from commit 76f3f7f
   * - 1.2
     - ``rast``
     - 8
     - 1.0 GHz
     - 203.526 x 137.160 um
     - 1
     - older grade of the 8-sample block, rebuilt from its commit
   * - 1.1
     - ``rast``
     - 8
     - 1.0 GHz
     - 203.526 x 137.160 um
     - 1 (ECO on release 1.0)
     - not signed off
   * - 1.0
     - ``rast``
     - 8
     - 1.0 GHz
     - 203.526 x 137.160 um
     - 0
     - superseded by revision 1

The 8-sample block synthesizes to about 58,000 cells at 1.1 GHz and the
16-sample block to about 58,600 at 1.0 GHz and 60,800 at 1.1 GHz
(sign-off's count, ``runs/signoff.csv``), with nine SRAM macros each. The figures of the
current releases are in the README.

Releases 4.3 and 2.1
--------------------

Releases 4.3 (``rast16``, revision 2) and 2.1 (``rast``, revision 1) are
laid out anew from RTL with two reset faults mended, found in releases 4.2
and 2.0 alike. The refresh after a core reset is kept pending until its
handshake ends, so that a core reset released inside an APB reset, or an APB
reset during the refresh, no longer leaves the core without a set until a
COMMIT write. ``prim_ready``, ``tile_valid`` and ``apb_pready`` are low from
the edge at which the logic behind them takes its reset, one edge earlier
than before. The specification's section Resets gives the rules.

Revision 2 is a parameter of the sources (``RAST_REVISION`` in the
16-sample level's design description), so the main branch builds release
4.3 as it builds release 2.1, and the metal stage of release 4.2 stays in
the tree at commit 76f3f7f. Outline, pins, pin order, macro places, power
grid, clock structure, scan chains, goals and own goals are those of
releases 4.1 and 2.0. The spare groups of release 4.3 stand in a table made
for its own placement, which misses both distance rules (r43). The recovery
of ``rast`` aims its power step at 35 ps, since at 20 ps it was taken back
in every round and the cells missed their goal (r43).

Releases 4.3 and 2.1 are commit 56de142 (run r44). A fresh clone of it
beside the lock, with an empty build folder, gave ``SIGNOFF PASS`` for
release 2.1 (30 passed) and every own check, both proofs and every own
goal. Release 4.3 passed every sign-off check but record, whose
``runs/signoff.csv`` still held release 4.2's figures, and every own check,
both proofs and every own goal, with the spare check's two listed misses.
``signoff run --record`` on the same build renewed the file (r44). The
final DEFs are those of the r43 runs that chose the settings.

Release 4.2
-----------

Release 4.2 is revision 2 made on release 4.1's routed database in metal
only (ECO 2). A write to COMMIT while the APB side's synchronized drained
bit reads 1 ends with ``apb_pslverr`` and changes nothing, where release 4.1
held ``apb_pready`` low until the core answered, which it cannot with
``clk`` stopped. INFO reads 0x0000_0210. The specification gives the change
under Revision 2 in metal: 11 spare gates of groups 14, 08 and 12, three
cut terms and 23 nets routed again on M2 to M5 with every other net held.

The RTL and bench changes are a patch set in ``eco/``, which make applies
to a copy of the sources in the build folder. The main branch's sources,
constraints, flow and lock stay release 4.1's, so ``make LEVEL=rast16
signoff`` first rebuilds and signs off release 4.1, checks that its final
DEF equals r39's, then runs the metal stage and signs off the ECO's own
configuration, ``signoff/rast16_eco.toml``, with the same locked limits.
The metal run r41 passed that sign-off on its first run.

Release 4.2 is commit 5a4f3a4 (run r42). A fresh clone of it beside the
lock, with an empty build folder, gave ``SIGNOFF PASS`` for release 4.1
(30 passed) and for release 4.2 (31 passed, frozen and record included),
with every own check, the proofs and every own goal, in 74 min 18 s. The
rebuilt release 4.1 final DEF was r39's (29dde11e...), and release 4.2's
is r41's (4e6d606a...). ``--release`` passed on release 4.1's
configuration (27 min 9 s) and on the ECO's (24 min 26 s), and ``make LEVEL=rast16
eco-views`` built the views, which passed their check. Release 2.0's
netlist digest and final DEF (e841e288...) were checked from the same
clone. The spare check's control distance on the complete groups left is
missed by construction and stands in the pending list (r41).

Release 4.1
-----------

Release 4.1 is release 4.0 laid out again with 40 groups of spare cells
(480 cells, 44.3 um2), so that a later change of function, or a late hold
or slew fix, can be made in metal only. The RTL, both SDCs, the period,
outline, pins, pin order, macro places, power grid and the 16 scan chains
are release 4.0's, and so are its goals. The specification gives the spare
groups under its section on spare cells in the 16-sample part, and the
integration notes give their places.

The groups are placed FIXED by the flow at the end of the floorplan, from a
table derived from release 4.0's placement and moved until the spare check
passed at every stage (r37, r38). The power recovery of ``rast16`` now aims
at 25 ps, since at 20 ps it was taken back in every round (r39). The closure
run r39 passed every sign-off check but the faults check, whose
``scan_clock_cut`` fault still had its old definition in that build. The
fixed definition (commit 10067ef) passed 11 of 11 faults. Every own check,
the spare check, both proofs and every own goal passed, at +24.6 ps of
setup at SS, +6.8 ps of hold at FF, 10,379.3 um2 of cells, 33.98 mW and
6.29% SLVT cells.

Release 4.1 is commit 6db590c (run r40). A fresh clone of it beside the
lock, with an empty build folder, gave ``SIGNOFF PASS`` (30 passed) with
every own check, the spare check, both proofs and every own goal, and r39's
final DEF byte for byte (sha256 29dde11e..., 38 min 42 s).
``signoff run signoff/rast16.toml --release`` on the same build gave
``SIGNOFF PASS`` (29 min 2 s), and ``make LEVEL=rast16 views`` built the
views and passed their check (3 min 26 s). A first release commit,
3104532, had failed its faults check when the disk filled, and its views
check on two faults of the view scripts, which 6db590c mends.

Release 4.0
-----------

Release 4.0 is ``rast16`` closed at 1.1 GHz (``clk`` at 0.909 ns in
``func``) on release 3.0's outline, pins and pin order, with release 3.0's
function, so that integration can exchange one 16-sample grade for the
other. The specification gives the grade under its section on the 16-sample
part at 1.1 GHz. The lock holds ``rast16``'s period at 0.909 ns from commit
e24512d on, so the main branch builds release 4.0 and no longer builds
release 3.0.

The period was closed by the layout alone, from the r32 netlist
synthesized at 0.909 ns (60,819 cells, 199.7 um2 more than release 3.0's).
Every setup repair aims at the new period, the hold margin at global route
is 26 ps, the largest optimism measured on this grade's own layout without
the recovery stage (r33), and the recovery stage keeps 8 ps and returns to
LVT each SLVT cell that the period does not need. The setup queue stays at
release 3.0's place through the level's settings, and M5 is kept free
0.25 um beside every macro pin edge, which cleared a knot of two nets at
an input queue pin that three layouts had left (r34). Release 4.0 is commit
1e521f1, run r35. The closure layout r34c gave ``SIGNOFF PASS`` under
``signoff run --record`` (lock not judged in its folder) with +26.6 ps of
setup at SS, +6.5 ps of hold at FF, 10,250.2 um2 of cells, 33.68 mW and
8.38% SLVT cells, and every own check, proof and own goal passed.

A clean checkout of 1e521f1 through ``make LEVEL=rast16 signoff``
(53 min 36 s) gave ``SIGNOFF PASS`` with the outline goal, every own check,
both proofs and every own goal, and r34c's final DEF (sha256 da0c8bf5...).
``signoff run signoff/rast16.toml --release`` on the same build gave
``SIGNOFF PASS`` (32 min 29 s), and ``make LEVEL=rast16 views`` built the
views and passed their check (r35).

Once the main branch moved to release 4.1, release 4.0 was rebuilt from a
clean clone of 1e521f1 beside the lock, whose files have not changed since
e24512d. ``make LEVEL=rast16 signoff`` gave ``SIGNOFF PASS`` (30 passed)
with every own check, both proofs and every own goal, in 43 min 15 s, and
a final DEF equal to r34c's (sha256 da0c8bf5...).

Release 3.0's rebuild from a clean clone of bb08ea0 with no lock beside it
gave ``SIGNOFF PASS`` with every own check, proof and own goal and r29's
final DEF (sha256 38df4681..., 42 min 57 s, r35), as the rebuild table
below says.

Release 3.0
-----------

Release 3.0 is the 16-sample derivative ``rast16``: revision 1 with
``SAMPLES_PER_CYCLE`` = 16 (sixteen coverage lanes, four broadcast copies of
the edge coefficients, a tile every 4 cycles), closed at 1.0 GHz at SS on an
outline of its own, 206.550 x 139.320 um (28,776.5 um2 of die, core
202.230 x 135.000 um), which the locked limits hold as a goal from commit
bb08ea0 on. It was built beside ``rast`` as the level ``rast16``
(``make LEVEL=rast16 ...``), with the closure settings of r29 (commit
b03478c).

A clean checkout of bb08ea0 through ``make LEVEL=rast16 signoff``
(45 min 38 s) gave ``SIGNOFF PASS`` with the outline goal and every own
check, proof and own goal passing, and a final DEF equal byte for byte to
r29's and r30's (run r31). ``signoff run signoff/rast16.toml --release`` on
the same build gave ``SIGNOFF PASS`` (35 min 16 s), and
``make LEVEL=rast16 views`` built the hand-off views and passed their check
(2 min 54 s after ``make LEVEL=rast16 signoff``). From the same checkout,
release 2.0's synthesized netlist passed its digest check and its final DEF
equalled r22's. CI (``.ci/run`` with an empty HOME) passed on a fresh clone
of 56977a9, the commit that records r31 (5 min 25 s, both levels).

Closed in release 3.0 (r23 to r31): the configuration from one design
description with the define, release 2.0 unmoved (netlist digest in CI,
final DEF equal to r22's at r23, r27, r29, r30 and r31), the trial netlist
and its outline and floorplan (r24), the first full pass and the frozen
outline (r25, r27), now a locked goal on die area, the baseline and the
goals set from it (r27), the hold margins measured on the derivative's own
layouts (r28), the closure run with them (r29), whose figures stand in
``runs/signoff.csv``, the whole sign-off after the record with every own
check and own goal (r30), and the clean-checkout release with
``--release``, the hand-off views and their check (r31). Nothing of release
3.0 stood in ``signoff/pending`` at bb08ea0.

Open for release 3.0, each written down in its record:

- DRC judged 251 of 294 windows over the default draw and seeds 1 to 28
  (r30, r31). 43 windows stand unjudged after 29 draws, and 36 of them lie
  at least half over a macro (the stream holds the macros as empty cells),
  which the draws seldom pick.
- Sign-off's comparison of ``rast16``'s final netlist with the RTL settles
  983 of its 37,443 compare points (in the coverage array's partial sums) by
  random runs of 20,000 cycles, not by proof, at the default patience and at
  4 (r30, and again in r31). The own proofs of both netlists end
  EQUIVALENT.
- The path report reads the output port rows 8 to 32 ps low against
  sign-off (r26).
- ``make report-figures`` on the first full pass (r25, an earlier machine)
  found no sign-off extraction newer than the final database. The cause was
  not found, and it did not recur in r27, r29, r30 or r31.

The layout picture of release 3.0 is ``runs/r29-rast16-layout.png``, drawn
from the final DEF of r29 (the same final DEF as r31's) by
``make -f flow/flow.mk picture FLOW_CONFIG=flow/rast16.mk
FLOW_WORK=build/rast16/flow`` (``flow/picture.tcl``).

Release 2.0
-----------

Release 2.0 is the 1.1 GHz grade of the 8-sample block: revision 1 closed
with ``clk`` at 0.909 ns in ``func``, at commit b47b6c0 (run r22). The RTL,
the testbench, the ports, pins, pin order and outline are those of release
1.2, so that integration can exchange one grade for the other. The period
was closed by the layout alone. Every setup repair aims at the new period,
and the recovery stage then returns to LVT each SLVT cell that the period
does not need (r21).

A clean checkout of b47b6c0 through ``make signoff`` (49 min 29 s) gave
``SIGNOFF PASS`` with every own check, proof and own goal passing.
``signoff run signoff/rast.toml --release`` on the same build gave
``SIGNOFF PASS`` (37 min 20 s), and ``make views`` built the hand-off views
and passed their check (3 min 30 s after ``make signoff``).

The derivative's configuration (commit 01b8075) added the define to
``rast.v`` and took the core period into the SDC from each level's
settings. Release 2.0's synthesized netlist and final DEF came out equal to
r22's at the commits of r23, r27, r29, r30 and r31. At bb08ea0, the clean
checkout of r31 also ran release 2.0's whole ``make signoff`` (38 min 38 s on
the built flow): ``SIGNOFF PASS`` with every own check, proof and own goal
passing and the figures of r22.

Closed in release 2.0: revision 1 at 0.909 ns with the abstract of release
1.0, the baseline of release 1.2 at the new period (r20) and the goals set
from it before the first layout, the hold margin at global route measured on
a layout without the recovery stage (r21), and every goal and own goal.
Nothing of release 2.0 stands in ``signoff/pending``. Its layout picture is
``doc/layout.png``, drawn from its final DEF by ``make -f flow/flow.mk
picture``.

Release 1.2
-----------

Release 1.2 is the 1.0 GHz grade of the 8-sample block: revision 1 laid out
anew from its RTL with the release flow, at commit babfee9 (run r18), so
that the netlist that is proved is the one that was placed. Revision 1 is
the RTL of release 1.1: release 1.0 with a drain request (CONTROL.drain at
0x02C), a drained status (STATUS bit 3) and the revision (INFO bits 15:8 =
1), so that the SoC can stop ``clk`` with no primitive lost. Ports, pins,
pin order and outline equal release 1.0's (own check against a table
written from release 1.0's final layout), as do the macros, power grid,
clock structure, scan architecture and constraints.

Hold is repaired once, at global route, and a recovery stage on the routed
database removes hold buffers that no path needs, sizes cells down and
returns SLVT cells to LVT. Against release 1.1 this leaves 986 hold buffers
in place of 3,559, 6.05% SLVT cells in place of 8.2%, 9,583.4 um2 of cells in
place of 9,876.0 and 30.17 mW in place of 30.20 mW.

A clean checkout of babfee9 through ``make signoff`` (47 min 25 s) gave
``SIGNOFF PASS`` with every own check and proof passing but one own goal.
``make check-own-goals`` fails on the SLVT share (6.05% against 5.0%), which
stands in the pending list of babfee9, so ``make signoff`` exits non-zero
there. ``signoff run signoff/rast.toml --release`` on the same build gave
``SIGNOFF PASS`` (35 min 47 s). Its hand-off views were built from another
clean checkout of babfee9 by ``make views`` and passed their check (r19,
11 min 39 s).

Release 1.1 (ECO 1)
-------------------

Release 1.1 is revision 1 made as a functional ECO on the routed database of
release 1.0, at commit 49de671. A clean checkout of commit 7512395 was
rebuilt by ``make signoff`` (run r15). Release 1.0 again gave ``SIGNOFF
PASS``. The ECO's own configuration passed 27 checks and failed two:
sign-off's equivalence proof of the ECO's netlist against the resynthesized
one, which leaves five registers of restructured release logic undecided
while the project's own proof of the same pair passes, and the record, which
had no row for the new configuration yet. Two of the ECO's size goals were
open (184 cells added against 150 estimated before the first run, 446 nets
rerouted against 400). Every own check passed on both releases.

The proof then stood in the pending list as a fault of the command (a row
whose reason starts with ``tool:``), beside the two goals, and a
``--record`` run of the ECO's configuration on the same layout gave
``SIGNOFF OPEN``. ``signoff run --release`` on the ECO's configuration fails
on these items, and **release 1.1 is not signed off**. The ``tool:`` row was
tried again in r22, r30, r31 and r42 with signoff 1.6d, from a clean clone of
49de671, and left the same five registers undecided each time. Its hand-off
views passed their check at commit 88c8d11.

Release 1.0
-----------

Release 1.0 is the layout of commit 4955444 (run r12), revision 0, signed off
by ``SIGNOFF PASS`` at a clean checkout and by ``signoff run --release``.

Figures of releases 4.0, 3.0 and 1.2
------------------------------------

Figures of release 4.0 come from r35 (clean checkout of 1e521f1, whose final
DEF equals that of the closure run r34c; the path report and clock metrics
are of that same layout), at 0.909 ns. Figures of release 3.0 come from r31
(clean checkout of bb08ea0, whose final DEF equals that of the closure run
r29; the path report, clock metrics and figures that only r29 and r30
measured are of that same layout). Figures of release 1.2 come from r18
(clean checkout of babfee9). Releases 3.0 and 1.2 are at 1.0 ns. Each release is judged by
its own limits (releases 4.0 and 3.0: 16 samples, at most 4 cycles a tile, 3
a triangle, 42 cycles of latency, the outline as a goal). The figures of
releases 1.0 and 1.1 are in r12 and r15. Figures on paths through the SRAM
macros, power and IR drop rest on typical-only views and stated macro power,
and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 20 22 22 20

   * - Target
     - Required
     - Release 4.0, ``rast16``, 16 samples, 1.1 GHz (r35)
     - Release 3.0, ``rast16``, 16 samples, 1.0 GHz (r31; layout of r29)
     - Release 1.2, 8 samples, 1.0 GHz (r18)
   * - Setup at SS, 5% OCV, 30 ps uncertainty
     - slack 0 or more at the release's period; goal +20 ps (4.0, 3.0)
     - +26.6 ps at 0.909 ns
     - +25.8 ps at 1.0 ns
     - +25.3 ps at 1.0 ns
   * - Setup of the paths into and out of the SRAM macros
     - own goal +20 ps (typical-only views)
     - +124.8 ps or more (path report)
     - +164.5 ps or more (path report)
     - 
   * - Hold at FF, 8 ps uncertainty, both modes
     - slack 0 or more
     - +6.5 ps (+20.4 ps at SS)
     - +5.9 ps (+17.1 ps at SS)
     - +3.8 ps (+19.9 ps at SS)
   * - Insertion delay, ``clk``, every sink with the macro clock pins
     - 350 ps or less
     - 282 ps (SS), 163 ps (FF), own check
     - 266 ps (SS), 157 ps (FF), own check
     - 275 ps, 164 ps
   * - Skew, ``clk``, every sink with the macro clock pins
     - 80 ps or less
     - 65 ps (SS), 39 ps (FF), own check
     - 66 ps (SS), 42 ps (FF), own check
     - 60 ps, 39 ps
   * - Clock latency / skew as sign-off reads them (registers)
     - 
     - 258 / 29 ps (SS)
     - 249 / 28 ps (SS)
     - 254 / 28 ps
   * - Port budgets
     - 450 / 500 ps, APB 4 ns
     - met
     - met
     - met
   * - Starting utilization
     - 54%
     - 54.8% at the floorplan, 55.83% placed (floorplan check)
     - 54.0% from the outline script
     - 54.2%
   * - Outline and pins
     - fixed at RTL freeze: 28,760 to 28,790 um2 (4.0, 3.0, locked goal),
       27,900 to 27,930 um2 (8 samples)
     - 206.550 x 139.320 um, 28,776.5 um2; ports, pins and order equal
       release 3.0's (own check), macros at release 3.0's places
     - 206.550 x 139.320 um, 28,776.5 um2, frozen after r25, goal
       passes; release 1.0's ports and order on the new edges (own check
       against r25's table)
     - 203.526 x 137.160 um, 27,915.6 um2; ports, pins and order equal
       release 1.0's (own check)
   * - SLVT share
     - 32% of cells or less; own goals 12% (4.0), 10% (3.0), 5.0% (1.2)
     - 8.38%
     - 6.52%
     - 6.05% (own goal of 5.0% missed)
   * - Hold buffers, functional / scan links
     - own goals 1,600 / 200 (4.0, 3.0)
     - 922 / 135 (534 / 19 needed at sign-off without margin)
     - 1,506 / 138 (917 / 43 needed at sign-off)
     - 880 / 106
   * - Cell area
     - goal 10,650 um2 (4.0), 10,400 um2 (3.0)
     - 10,250.2 um2
     - 10,250.1 um2
     - 9,583.4 um2
   * - Power, workload activity at TT
     - goal 34.30 mW (4.0), 33.80 mW (3.0)
     - 33.68 mW, 24.25 mW in the macros
     - 33.44 mW, 24.29 mW in the macros
     - 30.17 mW, 23.8 mW
   * - Leakage at TT
     - goal 1.33 mW (4.0), 1.32 mW (3.0)
     - 1.291 mW (cells 0.131, macros 1.160)
     - 1.279 mW (cells 0.119, macros 1.160)
     - 1.267 mW
   * - Static IR drop
     - 2.5% per rail
     - 0.53%, 3.68 mV
     - 0.35%, 2.48 mV
     - 0.34%, 2.36 mV
   * - Latency, unsplit triangle
     - 42 cycles or less
     - 29 (26.4 ns)
     - 29 (29.0 ns)
     - 33 (33.0 ns)
   * - Tile rate
     - 64 / samples: 4 cycles per tile at 16, 8 at 8
     - 4.000
     - 4.000
     - 8.000
   * - Setup rate
     - 3 cycles per triangle
     - 3.000
     - 3.000
     - 3.000
   * - DRC, LVS
     - clean
     - 0 markers beyond the stock set in 230 of 294 windows over the
       default draw and seeds 1 to 12 (r35), LVS clean
     - 0 markers beyond the stock set in 251 of 294 windows over the
       default draw and seeds 1 to 28 (r30, r31), LVS clean
     - 59 of 294 windows, LVS clean
   * - Scan shift, 16 chains
     - no break, lengths within one flop per clock
     - 11,909 flops, 764 or 765 a ``clk`` chain, 443 in the APB chain, 0
       mismatches
     - 11,909 flops, 765 or 764 a ``clk`` chain, 443 in the APB chain, 0
       mismatches
     - 11,430 flops, 732 or 733 a ``clk`` chain, 443 in the APB chain, 0
       mismatches
   * - Four-state check, RTL and final netlist
     - no control output unknown after reset
     - none unknown
     - none unknown
     - none unknown
   * - Hand-off netlist
     - proved equal to the RTL
     - sign-off's proof (984 of 37,443 points by random cycles) and the
       own proofs pass
     - sign-off's ``equiv`` and ``rtl`` pass (``rtl`` settles 983 of
       37,443 points by random runs) and the own proofs pass
     - sign-off's proof and the own proofs pass
   * - Drained check on the final netlist
     - no drained while a tile is outstanding
     - passes (own check)
     - passes (own check)
     - passes
   * - Coverage, lines and branches
     - 90%
     - 100% / 100%
     - 100% / 100%
     - 100% / 100%
   * - Mutants, all / control
     - 26 of 30 / 14 of 20
     - 28 of 30 / 20 of 20 by the testbench (29 with the second bench)
     - 28 of 30 / 20 of 20 by the testbench (29 with the second bench)
     - 28 of 30 / 20 of 20
   * - New flops on ungated leaves
     - no clock gate on the path
     - 7 of 7
     - 7 of 7
     - 7 of 7
   * - Hand-off views
     - built and checked
     - built and checked from a clean checkout (r35)
     - built and checked from a clean checkout (r31)
     - built and checked from a clean checkout (r19)

RTL and constraints
-------------------

RTL freeze holds from commit f5b1584. An RTL change needs a reason from a
report, a review or a failing test, written in its commit and in ``runs/``.
The changes since are revision 1 (r13), which the sources hold from commit
406e3b6, the derivative's define (r23, commit 01b8075), which ``rast.v``
reads for its sample count (8 without it), and the reset repair with
revision 2 as a parameter (r43, commit 5447d8a), which touches ``rast.v``
and ``rast_apb_regs.v``. Release 2.0 changed the
constraints only. Commit 01b8075 took the core period into the SDC from each
level's settings. The RTL and both SDCs are unchanged since 01b8075 and stand
in the locked limits from bb08ea0 on (``runs/runs.rst``). Release 4.0 moves
``rast16``'s period in its settings and limits (commit e24512d) and changes
no RTL or SDC. Release 4.1 changes neither. From 5447d8a on the lock no
longer holds ``rtl/rast.v``, ``rtl/rast_apb_regs.v``,
``rtl/rast_input_queue.v``, ``rtl/rast_output_queue.v``,
``rtl/rast_reset_sync.v`` or ``tb/rast_tb.sv``, and compares the other 28
files.

Rebuilding a release
--------------------

Each release is rebuilt from a clean clone of its commit in an empty build
folder and is judged by the limits committed with it. ``signoff lock``
compares a checkout with the locked limits beside it. The lock compares every
locked file whatever the level: most of ``rtl/``, ``constraints/``, the
second bench (``tb/rast_gate_checks.sv``), the model and both levels'
limits, 28 files, as they stand from commit e24512d on, where ``rast16``'s
``clk`` moved to 0.909 ns. A clone of any commit before e24512d therefore
fails ``signoff lock`` against the current lock. At b47b6c0 the lock of
bb08ea0 already found ``rtl/rast.v``, ``constraints/rast_func.sdc`` and both
limits files changed or missing (``LOCK FAIL``, tried in r31). Where no lock
stands beside the clone, sign-off reports its lock check not applicable and
the build is judged by the limits of its own commit.

Release 3.0 is rebuilt only from a clean clone of bb08ea0 in a folder with no
lock beside it, judged by the ``rast16`` limits committed there (1.0 ns and
the outline goal). The main branch no longer builds release 3.0, since
``make LEVEL=rast16`` there builds at 0.909 ns. Release 4.0 is rebuilt from
a clean clone of 1e521f1 beside the lock, since no locked file has
changed since e24512d, and the main branch now builds release 4.1 at the
same period. Releases 4.1, 4.2 and 2.0 are rebuilt from a clean clone of
76f3f7f beside the lock, the last commit whose sources are revision 1's
with the old reset logic. Release 2.0 can also be rebuilt from any commit
from release 4.0's to 76f3f7f, or from an earlier commit (b47b6c0 itself, or any later commit
before release 4.0's) in a folder with no lock beside it. The commits of r23,
r27, r29, r30 and r31 gave release 2.0's netlist and final DEF byte for byte.
Releases 1.0 to 1.2 are the 1.0 GHz grade, so their checkout must stand where
``signoff lock`` finds no later limits to compare with (r19 rebuilt release
1.2 so).

.. list-table::
   :header-rows: 1
   :widths: 7 14 14 6 35 24

   * - Release
     - Grade
     - Commit
     - Run
     - Commands
     - Judged by
   * - 1.0
     - 8 samples, 1.0 GHz
     - 4955444
     - r12
     - ``git checkout 4955444 && make signoff``
     - ``signoff/rast.toml`` and the limits of 4955444
   * - 1.1
     - 8 samples, 1.0 GHz
     - 49de671
     - r15
     - ``git checkout 49de671 && make signoff``
     - ``signoff/rast.toml`` and ``signoff/rast_eco.toml``, with the limits
       of 49de671
   * - 1.2
     - 8 samples, 1.0 GHz
     - babfee9
     - r18
     - ``git checkout babfee9 && make signoff``
     - ``signoff/rast.toml`` and the limits of babfee9
   * - 2.0
     - 8 samples, 1.1 GHz
     - b47b6c0
     - r22
     - ``git checkout 76f3f7f && make signoff && make views`` (or any
       commit from release 4.0's on, up to 76f3f7f); or ``git checkout
       b47b6c0 && make signoff`` (or a later commit before release 4.0's)
       in a folder with no lock beside it
     - ``signoff/rast.toml`` and ``signoff/rast.limits.toml`` of the commit
       built
   * - 3.0
     - 16 samples, 1.0 GHz
     - bb08ea0
     - r31
     - ``git checkout bb08ea0 && make LEVEL=rast16 signoff && make
       LEVEL=rast16 views``, in a clean clone in a folder with no lock
       beside it; not from the main branch
     - ``signoff/rast16.toml`` and ``signoff/rast16.limits.toml`` of
       bb08ea0, with the outline goal
   * - 4.0
     - 16 samples, 1.1 GHz
     - 1e521f1
     - r35, rebuilt again at release 4.1
     - ``git checkout 1e521f1 && make LEVEL=rast16 signoff && make
       LEVEL=rast16 views``, in a clean clone beside the lock
     - ``signoff/rast16.toml`` and ``signoff/rast16.limits.toml`` of
       1e521f1, with the outline goal
   * - 4.1
     - 16 samples, 1.1 GHz, spare cells
     - 6db590c
     - r40, rebuilt again at release 4.2
     - ``git checkout 76f3f7f && make LEVEL=rast16 signoff && make
       LEVEL=rast16 views`` (or any commit from 6db590c to 76f3f7f;
       release 4.2's make signoff rebuilds it first)
     - ``signoff/rast16.toml`` and ``signoff/rast16.limits.toml``, with the
       outline goal
   * - 4.2
     - 16 samples, 1.1 GHz, revision 2 in metal
     - 5a4f3a4
     - r41, r42
     - ``git checkout 76f3f7f && make LEVEL=rast16 signoff && make
       LEVEL=rast16 eco-views`` (or any commit from 5a4f3a4 to 76f3f7f)
     - ``signoff/rast16_eco.toml`` with ``signoff/rast16.limits.toml``
   * - 2.1
     - 8 samples, 1.1 GHz
     - 56de142
     - r43, r44
     - ``make signoff && make views`` on the main branch at the release
       commit or later
     - ``signoff/rast.toml`` and ``signoff/rast.limits.toml``
   * - 4.3
     - 16 samples, 1.1 GHz, revision 2, spare cells
     - 56de142
     - r43, r44
     - ``make LEVEL=rast16 signoff && make LEVEL=rast16 views`` on the main
       branch at the release commit or later
     - ``signoff/rast16.toml`` and ``signoff/rast16.limits.toml``, with the
       outline goal

At 49de671, ``make signoff`` rebuilds release 1.0 first, checks its final DEF
against the released one byte for byte and then runs the ECO on it.
``make views`` then builds the hand-off views of the release that was
rebuilt.
