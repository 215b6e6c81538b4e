Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Core area (um2)
   * - r01
     - before f5b1584
     - synthesis
     - +3 (estimate)
     - 0
     - 
     - 
     - 
     - 
   * - r02
     - before f5b1584 (16 samples)
     - detailed route, GDS
     - +10.3
     - 0
     - +5.0
     - 5 gcells
     - 0 router markers
     - 27,692
   * - r03
     - f871d21
     - GDS, whole sign-off
     - +21.5
     - 0
     - +4.7
     - 0 router markers
     - 0 beyond stock
     - 26,463
   * - r04
     - fb73a2d
     - GDS, whole sign-off, recorded
     - +23.1
     - 0
     - +6.4
     - 0 router markers
     - 0 beyond stock
     - 26,463
   * - r05
     - 848720e, clean checkout
     - GDS, whole sign-off: SIGNOFF PASS
     - +23.1
     - 0
     - +6.4
     - 0 router markers
     - 0 beyond stock
     - 26,463
   * - r06
     - 4d8895c, clean checkout
     - GDS, whole sign-off: SIGNOFF PASS
     - +23.1
     - 0
     - +6.4
     - 0 router markers
     - 0 beyond stock
     - 26,463
   * - r07
     - layout of r09, e194efa
     - timing by path class and cell inventory, no new layout
     - +32.3 (router's timer)
     - 0
     - +7.5
     - 
     - 
     - 26,463
   * - r08
     - fba5da7
     - GDS; sign-off's slack, electrical, power, routing, size and placement alone
     - +39.1
     - 0
     - +7.5
     - 0 router markers
     - not run
     - 26,463
   * - r09
     - e194efa, clean checkout
     - GDS, whole sign-off: SIGNOFF PASS, recorded
     - +39.1
     - 0
     - +7.5
     - 0 router markers
     - 0 beyond stock
     - 26,463
   * - r10
     - layout of r09
     - DRC alone on seeds 1 to 8
     - 
     - 
     - 
     - 
     - 0 beyond stock in 216 of 294 windows
     - 26,463
   * - r11
     - 90afaf1, clean checkout, first release run
     - GDS, whole sign-off: SIGNOFF PASS, release bars passed, views built and checked
     - +39.1
     - 0
     - +7.5
     - 0 router markers
     - 0 beyond stock
     - 26,463
   * - r12
     - 4955444, clean checkout, release 1.0
     - GDS, whole sign-off: SIGNOFF PASS, release bars passed, views built and checked
     - +39.1
     - 0
     - +7.5
     - 0 router markers
     - 0 beyond stock
     - 26,463
   * - r13
     - d293a15, ECO 1 patch
     - synthesis of the patched RTL, its proof and the changed registers
     - +5 (estimate)
     - 0
     - 
     - 
     - 
     - 
   * - r14
     - 775eeef to 699234f, ECO 1 layout
     - ECO on the routed release database to GDS, partial sign-off
     - +39.5 (first pass), +28.6 router's timer
     - 0
     - +7.5
     - 0 router markers
     - 
     - 26,463
   * - r15
     - 7512395, clean checkout; 1070316 recorded
     - release 1.0 ``SIGNOFF PASS``; ECO ``SIGNOFF FAIL`` (equiv, record; goals open)
     - +39.1
     - 0
     - +7.5
     - 0 router markers
     - 0 beyond stock (59 windows)
     - 26,463
   * - r16
     - layouts of r15 (release 1.1 at 49de671, release 1.0 rebuilt); 6b08ca1
     - figures only: power, area, hold buffers and router against sign-off, no new layout
     - +39.1 (r15's sign-off), +27.4 router's timer
     - 0
     - +7.5
     - 
     - 
     - 26,463
   * - r17d
     - 61de00a
     - GDS, whole sign-off (crossings and record open, one hold repair, recovery at 10 ps)
     - +27.6
     - 0
     - +8.7
     - 0 router markers
     - 0 beyond stock (59 windows)
     - 26,463
   * - r17e
     - dc21da3
     - GDS, whole sign-off with --record (faults open, recovery at 5 ps)
     - +25.3
     - 0
     - +3.8
     - 0 router markers
     - 0 beyond stock (59 windows)
     - 26,463
   * - r18
     - babfee9, clean checkout
     - GDS, whole sign-off: SIGNOFF PASS, --release PASS; own goal on SLVT share missed
     - +25.3
     - 0
     - +3.8
     - 0 router markers
     - 0 beyond stock (59 windows)
     - 26,463
   * - r19
     - babfee9, clean checkout
     - GDS and hand-off views (``make views``): view check PASS
     - 
     - 
     - 
     - 
     - 
     - 26,463
   * - r20
     - layout of r19 (release 1.2) at 0.909 ns; constraints of af67a67
     - timing and power only, no new layout (release 2.0 baseline)
     - -65.7 (sign-off), -71.9 (path report)
     - -29,930 (1,013 endpoints)
     - +3.8
     - 
     - 
     - 26,463
   * - r21a
     - b287d1c
     - GDS, whole sign-off (record open), 0.909 ns
     - +26.3
     - 0
     - +3.9
     - 1 track on 1 gcell edge; 0 router markers
     - 0 beyond stock (59 windows)
     - 26,463
   * - r21b
     - b287d1c, recovery stage off
     - GDS, placement, timing and power only
     - +46.1
     - 0
     - +6.1
     - 
     - 
     - 26,463
   * - r21c
     - b287d1c, hold margin 16 ps at global route
     - GDS, placement, timing and power only
     - +25.6
     - 0
     - +4.3
     - 
     - 
     - 26,463
   * - r22
     - b47b6c0, clean checkout
     - GDS, whole sign-off: SIGNOFF PASS, --release PASS, views PASS; DRC seeds 1 to 8
     - +26.3
     - 0
     - +3.9
     - 1 track on 1 gcell edge; 0 router markers
     - 0 beyond stock (210 windows)
     - 26,463
   * - r23
     - rast16 configuration
     - ``rast``: synthesis to GDS, netlist and DEF equal to r22's; ``rast16``:
       lock, design, bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - 
   * - r24
     - rast16 floorplan
     - ``rast16``: synthesis, floorplan, placement, global route
     - +33.4 (router, global route)
     - 0
     - 
     - 2 tracks on 2 gcell edges
     - 
     - 27,302
   * - r26
     - release 2.0's layout
     - path report against sign-off, traced
     - +26.3 (path report, was +3.2)
     - 
     - +3.9
     - 
     - 
     - 
   * - r25
     - rast16 first full pass (8e85c32)
     - ``rast16``: GDS, whole sign-off: SIGNOFF FAIL on the record only
     - +25.9 (as r27, same DEF)
     - 0
     - +2.7
     - 
     - clean in the default draw
     - 27,301
   * - r27
     - rast16 frozen outline (4b1fd6f)
     - ``rast16``: GDS, whole sign-off, baseline: SIGNOFF FAIL on the record
       only; ``rast``: GDS, netlist and DEF equal to r22's
     - +25.9
     - 0
     - +2.7
     - 0 router markers
     - clean in the default draw
     - 27,301
   * - r28
     - rast16 without recovery (87f5de5)
     - ``rast16``: GDS, sign-off of parasitics, slack, power, placement;
       hold margins measured
     - +51.0
     - 0
     - +4.7
     - 
     - 
     - 27,301
   * - r29
     - rast16 closure (b03478c; DEF equal at c713256)
     - ``rast16``: GDS, whole sign-off; --record run SIGNOFF PASS; own goals
       pass; DRC seeds 1 and 2; ``rast``: DEF equal to r22's at c713256
     - +25.8
     - 0
     - +5.9
     - 0 router markers
     - clean in 127 of 294 windows (three draws)
     - 27,301
   * - r30
     - rast16 whole sign-off (6fbd0f0; DRC at cac0341)
     - ``rast16``: the same final DEF as r29, whole sign-off SIGNOFF PASS with
       every own check and own goal; DRC seeds 1 to 11; trial views;
       trial --release SIGNOFF PASS
     - +25.8
     - 0
     - +5.9
     - 0 router markers
     - clean in 225 of 294 windows (twelve draws)
     - 27,301
   * - r31
     - release 3.0, clean checkout of bb08ea0 (DRC seeds from 12 on in the
       main build, same stream)
     - ``rast16``: the same final DEF as r29, whole sign-off SIGNOFF PASS
       with the outline goal, every own check and own goal; --release
       SIGNOFF PASS; views pass their check; ``rast``: netlist digest
       PASS, DEF equal to r22's, whole sign-off SIGNOFF PASS at bb08ea0
     - +25.8
     - 0
     - +5.9
     - 0 router markers
     - clean in 251 of 294 windows (29 draws)
     - 27,301
   * - r32
     - release 4.0 baseline at e24512d: release 3.0's layout (r31) timed
       and simulated at 0.909 ns; synthesis and global placement at
       0.909 ns
     - report at 0.909 ns; power at TT 33.57 mW; placed utilization 55.83%
     - -65.2
     - -34,334
     - +6.0
     -
     -
     - 27,301
   * - r33
     - release 4.0 at 7ec24b2, the whole flow without the recovery stage,
       partial sign-off (parasitics, slack, power, placement)
     - GDS; hold margins measured: 25.1 ps at global route, 5.3 ps routed
     - +19.8
     - 0
     - +7.5
     - 2 router markers (the knot of r34a)
     -
     - 27,301
   * - r34a
     - release 4.0 at 7ec24b2: release 3.0's flow at 0.909 ns, hold
       margins 22 / 8 ps
     - GDS, whole sign-off: every check but routing (a knot of two nets at
       an input queue pin) and record; own checks and goals pass
     - +26.5
     - 0
     - +7.0
     - 2 router markers
     - clean in 59 windows (default draw)
     - 27,301
   * - r34b
     - r34a with 26 ps at global route
     - stopped in the recovery stage (a short at a macro pin stopped the
       extraction)
     -
     -
     -
     - 5 router markers
     -
     - 27,301
   * - r34c
     - release 4.0 at 793309f: 26 ps at global route, M5 kept free beside
       the macro pin edges, router markers routed again
     - GDS, whole sign-off: every check but record (release 3.0's rows);
       own checks, proofs and goals pass; --record wrote the new rows
     - +26.6
     - 0
     - +6.5
     - 0 router markers
     - clean in 59 windows (default draw)
     - 27,301
   * - r35
     - release 4.0, clean checkout of 1e521f1 (DRC seeds 1 to 12 in r34c's
       build, same stream); release 3.0 from a clean clone of bb08ea0
     - ``rast16``: the same final DEF as r34c, whole sign-off SIGNOFF PASS
       with the outline goal, every own check, proof and own goal;
       --release SIGNOFF PASS; views pass their check; ``rast``: netlist
       digest PASS, DEF equal to r22's;
       release 3.0: SIGNOFF PASS and r29's DEF
     - +26.6
     - 0
     - +6.5
     - 0 router markers
     - clean in 230 of 294 windows (13 draws)
     - 27,301
   * - r36
     - release 4.0's sign-off of r35 and release 3.0's of r35, read again
     - traces: the workload's length at each period comes from the bench's
       random stream, the IR drop's rise from the walker's step-gate clock
       buffers on a rail stub
     - 
     - 
     - 
     - 
     - 
     - 
   * - r37
     - release 4.1 baseline at 04f12e1: release 4.0's netlist with 40
       spare groups from release 4.0's placement
     - GDS, whole sign-off: every check but goals (cell area 10,710 um2),
       faults (``scan_clock_cut``) and record; 55.99% placed
     - +24.6
     - 0
     - +6.5
     - 3 gcell edges at global route, 0 router markers
     - clean in 59 windows (default draw)
     - 27,301
   * - r38
     - release 4.1 spare places: rounds of the whole flow, each with its
       own spare table, at the flow of 04f12e1
     - GDS in each round; the spare check passes at every stage with
       round 9's table; round 10 (release 4.0's recovery) kept 340 um2 of
       cells over release 4.0
     - 
     - 
     - 
     - 
     - 
     - 27,301
   * - r39
     - release 4.1 closure, the flow files of ca00fb9: round 9's table,
       power recovery aimed at 25 ps
     - GDS, whole sign-off: every check but faults (old definition of
       ``scan_clock_cut``; 11 of 11 with the fixed one); own checks, spare
       check, proofs and goals pass; 55.98% placed
     - +24.6
     - 0
     - +6.8
     - 0 router markers
     - clean in 59 windows (default draw)
     - 27,301
   * - r40
     - release 4.1, clean checkout of 6db590c (DRC seeds 1 to 12 in r39's
       build, same stream); release 2.0 from the same clone; release 4.0
       from a clean clone of 1e521f1
     - ``rast16``: the same final DEF as r39, whole sign-off SIGNOFF PASS
       with the outline goal, every own check, the spare check, proof and
       own goal; --release SIGNOFF PASS; views pass their check; ``rast``:
       netlist digest PASS, DEF equal to r22's; release 4.0: SIGNOFF PASS
       and r34c's DEF
     - +24.6
     - 0
     - +6.8
     - 0 router markers
     - clean in 228 of 294 windows (13 draws)
     - 27,301
   * - r41
     - release 4.2, revision 2 in metal on release 4.1's rebuilt database:
       11 spare gates, 23 nets routed on M2 to M5 with the rest held
     - ECO sign-off SIGNOFF PASS (frozen, equiv, rtl, goals 0 cells
       changed and 23 nets); own checks, three proofs, 24 mutants of the
       new terms; spare check misses the control distance on the complete
       groups left (listed)
     - +24.6
     - 0
     - +6.8
     - 0 router violations
     - clean in 59 windows (default draw)
     - 27,301
   * - r42
     - release 4.2, clean checkout of 5a4f3a4 (DRC seeds 1 to 12 in r41's
       build, same stream); release 2.0 from the same clone; release 1.1's
       tool: row tried again
     - ``rast16``: release 4.1 rebuilt, r39's DEF, SIGNOFF PASS; release
       4.2 r41's DEF, ECO sign-off SIGNOFF PASS with every own check, proof
       and own goal; --release SIGNOFF PASS on both; views pass their
       check; ``rast``: netlist digest PASS, DEF equal to r22's
     - +24.6
     - 0
     - +6.8
     - 0 router violations
     - clean in 249 of 294 windows (25 draws)
     - 27,301
   * - r43
     - 5447d8a to 56de142: first layouts of the mended reset logic at both
       levels, the recovery variants of ``rast`` and the spare rounds of
       ``rast16``
     - GDS and sign-off at both levels; ``rast`` 173 um2 over release 2.0
       until its power step aimed at 35 ps; ``rast16`` spare distances
       missed (listed)
     - +26.0 (``rast16``), +26.3 (``rast``), first layouts
     - 0
     - +6.8, +3.2
     - 0 router violations
     - clean (default draw)
     - 27,301 / 26,463
   * - r44
     - releases 4.3 and 2.1, clean checkout of 56de142, side by side
     - ``rast``: SIGNOFF PASS with every own check, proof and own goal;
       ``rast16``: every check but record (runs/signoff.csv held release
       4.2's figures), every own check, proof and own goal, spare misses
       listed; --record on the same build
     - +27.2 (``rast16``), +25.9 (``rast``)
     - 0
     - +5.2, +2.7
     - 0 router violations
     - clean (default draw)
     - 27,301 / 26,463

RTL freeze
----------

The RTL is frozen at commit f5b1584. The first whole sign-off (r03) judged
every check on that RTL, and r05 and r06 rebuilt it from a clean checkout to
SIGNOFF PASS. From here an RTL change needs a reason from a report, a review
or a failing test, written in its commit and in a record here.

The RTL has changed once since f5b1584: revision 1 (r13), which the sources
hold from commit 406e3b6 and which releases 1.1 and 1.2 implement. It adds
the drain request (CONTROL at 0x02C), the drained status (STATUS bit 3) and
the revision in INFO, so that the SoC can stop ``clk`` with no primitive
lost. It touches ``rast.v``, ``rast_apb_regs.v``, ``rast_config_sync.v``,
``rast_input_queue.v``, ``rast_output_queue.v`` and ``rast_tile_walker.v``,
and the bench gained its drain run. Release 2.0 keeps the revision 1 RTL
and changes the constraints only (``clk`` at 0.909 ns).

The derivative's configuration (r23, commit 01b8075) made the one further
change: ``rast.v`` reads the define ``SAMPLES_PER_CYCLE`` from the design
description for its parameter default (8 without it) and stops elaboration
on any value other than 8, 16 or 32, and ``constraints/rast_func.sdc`` takes
the core period from each level's settings in place of a fixed figure. Both
releases are built from these files: release 2.0's synthesized netlist and
final DEF came out equal to r22's at r23, r27, r29, r30 and r31. Between
01b8075 and bb08ea0, the release commit of release 3.0, ``git log
01b8075..bb08ea0 -- rtl constraints`` lists no commit, so the RTL and both
SDCs are unchanged since the derivative's configuration commit. From
bb08ea0 on they stand in the locked limits as they are, and ``signoff
lock`` compares them (LOCK PASS in r31).

At 54% starting utilization the frozen netlist (9,212 um2 of cells with scan
flops, 5,078 um2 of macros) gives a core of 199.206 x 132.840 um
(26,462.5 um2) and, with the 2.16 um ring on each side, a die of
203.526 x 137.160 um (27,915.6 um2).

The outline is now one of the locked limits (``die_area_um2`` from 27,900 to
27,930 um2), and every later layout keeps it.
