r34: release 4.0 closure at 0.909 ns
====================================

Three layouts of the r32 netlist at 0.909 ns, each by the whole flow at six
threads in a build folder of its own, and judged by sign-off:

- r34a, commit 7ec24b2: the flow of release 3.0 unchanged but for the
  period and the setup queue held at 112.050 um. Every setup repair now
  aims at 0.909 ns less its 25 ps margin, hold is repaired once at global
  route with 22 ps and the recovery stage keeps 8 ps. Flow 12 min 35 s
  beside other runs, then ``make LEVEL=rast16 signoff`` (41 min 18 s).
- r34b, the same with the hold margin at global route raised to the 26 ps
  that r33 measured (``FLOW_OPTIONS=HOLD_SLACK_MARGIN=26``). It stopped in
  the recovery stage (2 min 27 s).
- r34c, commit 793309f: 26 ps at global route, M5 kept free 0.25 um beside
  every macro pin edge, and the recovery stage routing the nets at any
  router marker again. Flow 3 min 52 s, then ``make LEVEL=rast16 signoff``
  (49 min 34 s) and ``signoff run --record`` on the same layout.

Closure at the cause
--------------------

The baseline (r32) showed cell delay, not wires, limiting every failing
class (20 to 29 cells deep, at most 2% of the delay in wires, 70% of the
cells on them LVT), so the flow's own setup repair, once it aims at the
right period, is the fix that the paths ask for. It is the one that closed
release 2.0 (r21). The tile walker, release 3.0's worst class, and its
paths into the broadcast copies and the array's write valid were read
first in each run. Placement, macros, pins, the clock tree and the power
grid were left as in release 3.0, since no report of this job pointed at
them.

The repair after the clock tree of r34a started from the baseline's
misses and ended at +39.9 ps in the router with no failing end::

       4b |     941 |   21959 |      860 |      0 |   186 |    +0.4% |   39.914 |        0.0 |      0 | u_front_end.u_project.quotient_x_high\[52\]$_DFF_P_/D

Global route ended with 25% of the routing resources used and no edge short
of tracks in either run (r34c's final report: four gcell edges one track
over on M6, which still has free tracks). The recovery stage then
returned 8,589 cells to LVT in its first round and removed 8,847 hold
buffers, leaving 7.51% SLVT cells::

    recover: routed: worst setup 10.7 ps, worst hold 10.2 ps, SLVT 13679 of 75799 cells (18.05%), cell area 16201.2 um2
    recover: recovered: worst setup 20.0 ps, worst hold 8.1 ps, SLVT 5037 of 67074 cells (7.51%), cell area 15680.6 um2

Sign-off of r34a met every timing check (+26.5 ps at SS, +7.0 ps of hold
at FF) but failed routing on a knot of two nets at a pin of the input
queue's second column::

    FAIL  routing      5 of 6 items passed, 1245 s
            fail rules/Lef58EolKeepOut/M5: 3 in .../routing/violations.txt: _012576_ and _012577_ at 36.432 73.600 um, ...

The same two nets (``rdata_out[26]`` and ``[27]`` of
``u_input_queue.g_memory[4]``, 0.144 um apart on M4) stood at the same
place in r33's route and in r34b's. Each takes a via up to M5 at its pin,
and the ends of the two M5 stubs fall within the end-of-line keep-out of
each other. The tracks beside them were held by through-routes on M5 at
the macro's edge (five nets within 0.6 um) and by two M4 wires that turn
up to M5 there. Neither further router rounds (the recovery's six
reroutes) nor routing the two nets again from the global route cleared it
in the flow. In a scratch session on r34b's routed database, an M5
obstruction 0.25 um wide along that macro's pin edge, with the nets there
routed again, left no marker. r34b, with more hold buffers from the 26 ps
margin, also left a short against VSS at a pin of the first column, which
stopped the recovery stage's extraction::

    [ERROR RCX-0577] 1 faults of the layout; no parasitics are kept.

Fix (commit 793309f, level ``rast16`` only, so that release 2.0 is
untouched): ``route_pre.tcl`` keeps M5 free 0.25 um (five tracks) beside
the pin edge of every macro when ``RAST_PIN_EDGE_KEEPOUT`` is set, so that
the pins are reached along M4 from the channel as the macro placement
intends, and the recovery stage routes the nets at any router marker again
from the global route before its first extraction and after each reroute
(``route_repair.tcl``). In r34c the route stage and every reroute ended
with no marker, so the repair found nothing to do.

r34c's recovery::

    recover: routed: worst setup 1.6 ps, worst hold 17.3 ps, SLVT 14361 of 77977 cells (18.42%), cell area 16372.6 um2
    recover: recovered: worst setup 19.8 ps, worst hold 8.1 ps, SLVT 5576 of 67202 cells (8.30%), cell area 15441.0 um2
    recover: recovered: hold buffers on scan links 135, functional paths 510, behind input ports 412

Sign-off of r34c::

    SIGNOFF FAIL rast16 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels
    figures: ... cell_area_um2=10250 wire_length_um=4.735e+05 power_mw=33.683 period_ns=0.909 setup_slack_ns=0.02661 hold_slack_ns=0.0065 ...

The record check failed because ``runs/signoff.csv`` still held release
3.0's figures (period 1.0 ns). ``signoff run --record`` on the same layout
wrote the new rows, and the release run (r35) judges them. The lock check
was not applicable because this build ran in a clone with no lock beside
it. Every own check, both proofs and every own goal passed::

    pass  slvt_share_pct  8.384 (max 12)
    pass  functional_hold_buffers  922 (max 1600)
    pass  scan_hold_buffers  135 (max 200)
    pass  macro_classes_setup_worst_ps  124.8 (min 20)

The recovery's hold margin of 8 ps covers the router's optimism on its
routed extraction measured with the recovery in as well: at most 5.51 ps
at FF (15,393 near ends) and 4.73 ps at SS on r34a's final layout.

Watched classes on r34c (path report at SS, sign-off's extraction):

- The tile walker keeps +28.9 ps, from ``u_tile_walker.edges[2].value[30]``
  into the broadcast copy ``copies[3].edges[2].value[28]`` (26 cells).
- The coefficient broadcast keeps +28.7 ps, and its worst path now ends at
  the array's write valid (``u_coverage.tile_wr_valid``, 26 cells).
- The stall copies keep +75.3 ps to pipeline enables
  (``u_stall.stall_fe[1]``, fan-out 4, 446 flops and 22 clock gates, to
  ``u_front_end.u_reciprocal.index[1]`` through 15 cells) and +188.5 ps to
  clock gates. The budget expected about +24 ps.
- The clock-gate enables keep +44.7 ps, on ``tile_ready`` into the output
  queue's skid gate. The budget expected about +40 ps.

The final DEF places the nine macros exactly where release 3.0's does
(the component lines of both DEFs compared, r31 against r34c), and the
abstract check against release 3.0's pin table passed.

Before and after
----------------

From ``make LEVEL=rast16 compare-bundle`` on each layout and
``scripts/compare_runs.py``:

.. list-table::
   :header-rows: 1

   * - Figure
     - release 3.0, 1.0 ns (r31)
     - r34a, 0.909 ns
     - r34c, 0.909 ns
   * - setup at SS, ``func`` (sign-off, ps)
     - +25.8
     - +26.5
     - +26.6
   * - setup TNS at SS, ``func`` (path report, ps)
     - 0.0 (0 ends)
     - 0.0 (0 ends)
     - 0.0 (0 ends)
   * - hold at FF / SS (sign-off, ps)
     - +5.9 / +17.1
     - +7.0 / +22.1
     - +6.5 / +20.4
   * - setup at SS: tile walker (ps)
     - +25.8
     - +26.9
     - +28.9
   * - setup at SS: coefficient broadcast (ps)
     - +32.8
     - +27.8
     - +28.7
   * - setup at SS: projection / reciprocal / splitter (ps)
     - +29.8 / +27.9 / +28.6
     - +26.9 / +26.4 / +26.9
     - +26.6 / +26.6 / +29.3
   * - setup at SS: convert / classify / edge setup (ps)
     - +33.4 / +30.0 / +30.1
     - +28.5 / +27.7 / +28.8
     - +29.9 / +28.5 / +29.2
   * - setup at SS: stall copies to pipeline enables / clock-gate enables (ps)
     - +114.8 / +131.2
     - +90.0 / +45.6
     - +75.3 / +44.7
   * - setup at SS: into the setup queue macros (estimate, ps)
     - +164.5
     - +165.5
     - +124.8
   * - cells LVT / SLVT
     - 59,874 / 4,177
     - 61,344 / 5,037
     - 60,933 / 5,576
   * - SLVT share
     - 6.52%
     - 7.59%
     - 8.38%
   * - cell area: logic / registers / repair (um2)
     - 5,246.9 / 4,359.2 / 267.7
     - 5,444.1 / 4,365.2 / 340.9
     - 5,226.5 / 4,365.4 / 323.1
   * - cell area: hold buffers / clock tree (um2)
     - 129.5 / 160.3
     - 88.2 / 165.4
     - 83.8 / 165.4
   * - cell area, all cells (um2)
     - 10,250.1
     - 10,489.8
     - 10,250.2
   * - power at TT, workload (mW)
     - 33.437
     - 33.825
     - 33.683
   * - power at TT: macros / registers / clock tree / logic (mW)
     - 24.287 / 4.338 / 2.524 / 1.682
     - 24.250 / 4.413 / 2.698 / 1.818
     - 24.250 / 4.408 / 2.697 / 1.722
   * - leakage at TT: cells / macros (mW)
     - 0.1190 / 1.1601
     - 0.1313 / 1.1601
     - 0.1309 / 1.1601
   * - hold buffers, functional: all / needed at sign-off
     - 1,506 / 917
     - 1,036 / 593
     - 922 / 534
   * - hold buffers, scan: all / needed at sign-off
     - 138 / 43
     - 150 / 22
     - 135 / 19
   * - ``clk`` insertion SS / FF, every sink (ps)
     - 265.9 / 157.1
     - 279.6 / 163.5
     - 281.9 / 162.6
   * - ``clk`` skew SS / FF, every sink (ps)
     - 65.6 / 42.0
     - 63.5 / 40.1
     - 65.3 / 39.1
   * - static IR drop
     - 0.35%, 2.48 mV
     - 0.53%, 3.69 mV
     - 0.53%, 3.68 mV
   * - router markers / sign-off routing
     - 0 / pass
     - 2 / fail
     - 0 / pass
   * - DRC windows judged, clean
     - 251 of 294 (29 draws, r31)
     - 59 (default draw)
     - 59 (default draw); 230 of 294 with seeds 1 to 12 (r35)

The static drop rises from 0.35% to 0.53%, over the 0.37% that the plan
expected, and stays far under the 2.5% limit. Power rises by only 0.25 mW,
so the cause lies in how sign-off spreads the workload's current at the
shorter period; we did not trace it further.

.. image:: r34-rast16-layout.png
   :width: 60%

The layout picture is r34c's final DEF
(``make -f flow/flow.mk picture``).

Not run or left open
--------------------

- DRC beyond the default draw ran on the release build (r35).
- r34b was not judged by sign-off, since it stopped in the flow.
- The rise of the static drop was not traced.
