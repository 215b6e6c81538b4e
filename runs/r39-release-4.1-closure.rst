r39: release 4.1 closure with spare cells
=========================================

Release 4.1 is release 4.0's netlist (r32) laid out again with 40 spare
groups, placed FIXED from round 9's spare table (r38). r39 ran the whole
``make LEVEL=rast16 signoff`` in a build of its own with the flow files of
commit ca00fb9 (39 min 7 s). It is the closure layout. The release run
(r40) rebuilds it from a fresh clone of the release commit.

Cause and fix
-------------

Round 10 of r38 laid out round 9's table with release 4.0's recovery. In
each of its four rounds the recovery's power step ended under the slack
that it started from (in round 2, 12.5 ps against 15.6 ps, with a margin of
20 ps), and the router took it back whole because it cost slack. What
stood came from the hold buffer removal and the threshold swaps::

    recover: round 2: worst setup 15.6 ps, worst hold 8.1 ps, SLVT 4240 of 68094 cells (6.23%), cell area 15781.1 um2
    recover: recovered: worst setup 20.2 ps, worst hold 8.1 ps, SLVT 4241 of 68091 cells (6.23%), cell area 15780.7 um2

The recovery counts the macros (5,078.5 um2) and taps (112.4 um2) with the
cells, so round 10 kept about 10,590 um2 of cells as sign-off counts them,
340 um2 over release 4.0's 10,250.2 um2. Round 10 was not judged by
sign-off.

The level now aims the power step at 25 ps (``RAST_RECOVER_POWER_MARGIN``
in ``flow/rast16.mk``), while the threshold swaps keep 20 ps
(``RAST_RECOVER_SETUP_MARGIN``). A first attempt gave the power step a list
of smaller shares of the paths (100, 50 and 25%) and changed nothing,
because the router's share setting hands out all spare slack at any value
above 0.

In r39 the power step of round 1 was again taken back, since it ended at
23.9 ps against the 25 ps aim with ends still failing. In round 2 it
started from 15.6 ps and ended at 16.0 ps, so it stood: 7,828 cells
resized, 6,132 of them down, and 1.3% of the area returned. In rounds 3
to 5 the power step gave nothing more back::

    recover: round 1: worst setup 15.5 ps, worst hold 8.1 ps, SLVT 4281 of 68108 cells (6.29%), cell area 15782.3 um2
    recover: round 2: worst setup 14.0 ps, worst hold 8.2 ps, SLVT 4226 of 68094 cells (6.21%), cell area 15577.6 um2
    recover: recovered: worst setup 20.0 ps, worst hold 8.1 ps, SLVT 4227 of 67993 cells (6.22%), cell area 15570.1 um2
    recover: recovered: hold buffers on scan links 125, functional paths 534, behind input ports 568

That leaves 10,379.3 um2 of cells, 129 um2 over release 4.0, of which the
spares are 44.3 um2.

Sign-off
--------

::

    FAIL  faults       10 of 11 items passed, 320 s
            fail scan_clock_cut: the command exited with 0 and did not print 'scan_shift: FAIL'
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=10379 wire_length_um=4.7539e+05 power_mw=33.976 period_ns=0.909 setup_slack_ns=0.024566 hold_slack_ns=0.006832 ...
    SIGNOFF FAIL rast16 (not signed off): 28 passed; failed: faults; not applicable: lock, frozen, antenna, rebuilt, levels

The only failure is the fault ``scan_clock_cut``. This build still had its
old definition, which cuts the clock of the first flop of the final
netlist. That flop is now a spare, which is on no chain, so the scan shift
passed. The fixed definition (commit 10067ef) cuts the first design flop,
and ``signoff run --only faults`` in the same build passed::

    PASS  faults       11 of 11 items passed, 374 s

The goals check passed 12 of 12 items: cell area 10,379 um2 (at most
10,650), power 33.976 mW (at most 34.3), leakage 1.2813 mW (at most 1.33),
setup +24.6 ps (at least +20) and the die area. The worst setup end at SS is
now ``tile_ready`` into the output queue's skid gate (below). The rtl check
settles 986 of 37,443 compare points (``u_coverage.partial``) by 20,000
random cycles, against 984 on release 4.0. The mutants check passes with 29
of 30 with the gate checks, 28 of 30 by the design's own bench alone, and 20
of 20 in control. The lock was not applicable, since no lock stands beside
this build.

Own checks and proofs, all passing::

    XCHECK PASS (132 tiles taken)
    design_targets: PASS
    clock_metrics: PASS at slow
    clock_metrics: PASS at fast
    check_abstract: PASS
    scan_shift: PASS (16 chains, 11909 flops)
    drain run PASS on .../6_final.v
    check_spares: PASS
    own goals: PASS

Both proofs end equivalent. The proof of the final netlist takes the 480
spare cells and 40 tie nets out of the candidate first. The own goals::

    pass  slvt_share_pct  6.285 (max 12)
    pass  functional_hold_buffers  1102 (max 1600)
    pass  scan_hold_buffers  125 (max 200)
    pass  macro_classes_setup_worst_ps  148.7 (min 20)

The abstract check found the 556 ports in release 3.0's order with no shape
moved. We compared the final DEF with release 4.0's: the nine macro
placements, the pins and the supply nets are equal.

Spares
------

The spare check passed after the clock tree and on the final DEF. On the
final DEF::

    ok    groups                       40 groups of 40 in the table, 480 spare cells
    ok    tied                         960 spare inputs, 0 off their group's tie net, 0 tie nets wrong
    ok    open                         440 spare outputs, 0 drive a pin or port
    ok    clocked                      spare flops on clk 36, on apb_clk 4 (at least 4), 0 not traced to a clock port through repeaters, 0 off the table's domain
    ok    chains                       11909 flops on 16 chains, 0 spare flops among them, 0 chains not traced
    ok    distance_control             3664 cells, worst 14.71 um (u_config_sync.working_set[171]$_DFF_P_) against 15 um, 0 over
    ok    distance_other               63840 cells, worst 41.12 um (u_setup_queue.head_data[28]$_DFF_P_) against 42 um, 0 over

After the clock tree the worst control cell stood at 14.55 um and the worst
other cell at 41.12 um. The floorplan check on r39's placed design reads
55.98% (cells 10,205 um2 and macros 5,078 um2 over the 27,301 um2 core),
the chains keep release 4.0's lengths (765 or 764 flops on ``clk``, 443 on
``apb_clk``), and the full-scan item lists the 40 spare flops apart.

.. image:: r39-spare-map.png
   :width: 70%

The map is the spare check's map of the final DEF (blue on ``clk``, orange
on ``apb_clk``).

Before and after
----------------

Release 4.0 is read from the rebuild of 1e521f1 made for this release,
whose final DEF equals r34c's and r35's. Setup by class comes from the path
report at SS on sign-off's extraction, and the clocks from ``make
check-clocks`` (every sink, the 16 macro clock pins included). The figures
of both layouts were read again with ``scripts/figures.py`` of commit
ca00fb9, so that spare cells count as a kind of their own. The build's own
figures predate it and count the 40 spare flops as registers, the 40 spare
ties as tie cells and the other 400 spares as other cells.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (r35)
     - Release 4.1 (r39)
   * - setup at SS, ``func`` (sign-off, ps)
     - +26.6
     - +24.6
   * - setup at SS: convert / classify / splitter (ps)
     - +29.9 / +28.5 / +29.3
     - +24.9 / +35.1 / +31.2
   * - setup at SS: reciprocal / projection / edge setup (ps)
     - +26.6 / +26.6 / +29.2
     - +31.8 / +32.2 / +34.2
   * - setup at SS: tile walker / coefficient broadcast (ps)
     - +28.9 / +28.7
     - +30.1 / +30.4
   * - setup at SS: shared reciprocal into projection / into the splitter
       (ps)
     - +28.3 / +107.9
     - +29.3 / +115.1
   * - setup at SS: setup queue control (ps)
     - +98.9
     - +92.1
   * - setup at SS: stall copies to pipeline enables (ps)
     - +75.3
     - +42.9
   * - setup at SS: clock-gate enables, ``tile_ready`` into the skid gate
       (ps)
     - +44.7
     - +25.8
   * - setup at SS: into the setup queue macros (estimate, ps)
     - +124.8
     - +148.7
   * - hold at FF / SS (sign-off, ps)
     - +6.5 / +20.4
     - +6.8 / +21.4
   * - ``clk`` sinks (macro clock pins)
     - 11,482 (16)
     - 11,518 (16)
   * - ``clk`` insertion SS / FF (ps)
     - 281.9 / 162.6
     - 281.2 / 165.3
   * - ``clk`` skew SS / FF (ps)
     - 65.3 / 39.1
     - 63.8 / 40.3
   * - ``apb_clk`` sinks
     - 443
     - 447
   * - ``apb_clk`` insertion SS / FF (ps)
     - 107.2 / 62.8
     - 111.4 / 64.2
   * - ``apb_clk`` skew SS / FF (ps)
     - 5.1 / 5.7
     - 3.5 / 2.8
   * - clock latency / skew at the registers (sign-off, SS, ps)
     - 258.2 / 29.5
     - 256.0 / 33.7
   * - power at TT, workload of 31,216 cycles (mW)
     - 33.683
     - 33.976
   * - power: macros / registers / clock tree with its gates (mW)
     - 24.250 / 4.408 / 2.766
     - 24.250 / 4.392 / 3.009
   * - power: logic / hold buffers / repair buffers and logic (mW)
     - 1.722 / 0.060 / 0.414
     - 1.695 / 0.082 / 0.434
   * - power: port buffers / tie cells / spare cells (mW)
     - 0.065 / 0.000 / none
     - 0.065 / 0.000 / 0.050
   * - leakage at TT: cells / macros (mW)
     - 0.1309 / 1.1601
     - 0.1212 / 1.1601
   * - leakage at TT: LVT / SLVT cells (mW)
     - 0.0751 / 0.0558
     - 0.0782 / 0.0429
   * - cell area: registers / logic (um2)
     - 4,365.4 / 5,226.5
     - 4,363.6 / 5,186.5
   * - cell area: clock gates / clock-tree buffers (um2)
     - 22.0 / 165.4
     - 22.0 / 183.4
   * - cell area: hold buffers / repair buffers / repair logic (um2)
     - 83.8 / 283.4 / 39.7
     - 98.5 / 284.8 / 132.5
   * - cell area: port buffers / tie cells (um2)
     - 34.1 / 29.9
     - 33.8 / 29.9
   * - cell area: spare cells (um2)
     - none
     - 44.3 (480 cells)
   * - cell area, all cells, taps aside (um2)
     - 10,250.2
     - 10,379.3
   * - SLVT share
     - 8.38% (5,576 of 66,509)
     - 6.29% (4,227 of 67,260)
   * - hold buffers, functional / scan: all (needed at sign-off)
     - 922 (534) / 135 (19)
     - 1,102 (659) / 125 (30)
   * - utilization, floorplan check on the placed design
     - 55.83%
     - 55.98%
   * - static IR drop, VDD / VSS
     - 0.53%, 3.68 mV / 0.31%, 2.2 mV
     - 0.47%, 3.28 mV / 0.30%, 2.1 mV
   * - wire length (um)
     - 473,501
     - 475,387
   * - DRC windows judged, clean
     - 230 of 294 (13 draws, r35)
     - 228 of 294 over the default draw and seeds 1 to 12 (r40, on this
       layout's stream)

The spare flops are the 36 new ``clk`` sinks and the 4 new ``apb_clk``
sinks, and both trees keep their insertion delay and skew within a few ps.
Power rises by 0.29 mW. The clock tree takes 0.24 mW of it (77 more
buffers, 18 um2) and the spare cells 0.05 mW, nearly all of it internal
power, since only the spare flops' clock pins toggle. Cell area rises
by 129 um2: the spares (44.3 um2), the repair logic that the recovery kept
(+92.9 um2), the clock tree and hold buffers, less 40 um2 of logic. The
recovery returned more cells to LVT than in release 4.0, so leakage falls
by 0.01 mW.

Two classes lost slack. ``tile_ready`` into the output queue's skid gate
keeps +25.8 ps in the path report and +24.6 ps at sign-off, against +44.7 ps
in release 4.0: the gate's clock arrives 11.5 ps earlier (154.8 ps against
166.3 ps) and the four cells of the path take 7.8 ps more (186.6 ps). The
stall copies to pipeline enables keep +42.9 ps, now from ``stall_fe[1]`` to
``u_front_end.u_reciprocal.fraction[14]`` through 19 cells. Both stay over
the goal of +20 ps.

The static drop falls to 0.47%, with its worst point still at the tile
walker's step-gate clock buffers beside the output queue
(``clkbuf_0__012947_`` at (189.864, 94.23), r36).

Release 2.0
-----------

No flow file that both levels read has changed since commit 996ef4a. A
flow run of release 2.0 at that commit gave r22's final DEF (sha256
e841e288...).

Layout
------

.. image:: r39-rast16-layout.png
   :width: 60%

The picture is r39's final DEF (``make -f flow/flow.mk picture``).

Not checked
-----------

- Sign-off of r39 ran with the old definition of ``scan_clock_cut``. The
  fixed definition passed in a run of the faults check alone, and the whole
  sign-off with it is r40's.
- The lock was not judged, and ``signoff run --release``, the hand-off
  views and CI were not run on r39.
- DRC ran on the default draw only (59 of 294 windows). Further draws are
  r40's.
- The spare check reads the flow's own databases (after the clock tree and
  the final DEF). No sign-off check looks at the spares.
- The recovery's power step was judged by its outcome in each round. The
  router's choice of cells to resize was not traced.
