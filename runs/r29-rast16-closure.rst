r29: rast16 closure with the measured hold margins
==================================================

The first closure run of ``rast16``, at commit b03478c: the settings of
r27 with the hold margin at global route raised from 14 to 22 ps and the
recovery's from 5 to 8 ps, the largest optimism that the derivative's own
layouts measured (r28). Goals were committed before it (0406490).

- ``make LEVEL=rast16 signoff``: the flow at six threads to GDS (about
  3 min), the whole sign-off and every own check.
- ``signoff run signoff/rast16.toml --record --out
  build/rast16/signoff-record`` on the same layout, which wrote the
  derivative's rows of ``runs/signoff.csv`` (commit 24b54a3).
- ``signoff run signoff/rast16.toml --only drc --seed N`` for the DRC
  draws, each with its own ``--out``.
- At commit c713256 (the flow's stages serialized under ``make -j``), both
  levels again from scratch: ``rast``'s synthesized netlist equals r22's
  (netlist digest PASS) and its final DEF has r22's sha256, e841e288...
  (T2); ``rast16``'s final DEF equals this run's (sha256 38df4681...), so
  the sign-off below stands for that commit.

Cause and fix
-------------

The baseline met every sign-off check, but its hold margins stood under
their measurement: 14 ps at global route against up to 21.8 ps of the
router's optimism, and 5 ps in the recovery against up to 7.35 ps (r28).
Its worst hold at FF was +2.7 ps. The fix is the margins alone; no path
class needed a change (every class +25.8 ps or more at SS, no failing end,
no overflow).

At 22 ps the repair at global route inserted hold buffers widely (on the
routed database before the recovery: 6,371 on scan links, 2,933 on
functional paths, 551 behind input ports, 14.7% SLVT), and the recovery's
first round removed 8,236 of them and returned 6,551 cells to LVT::

    recover: recovered: worst setup 20.5 ps, worst hold 8.1 ps, SLVT 4177 of 64744 cells (6.45%), cell area 15440.9 um2
    recover: recovered: hold buffers on scan links 138, functional paths 964, behind input ports 542

Sign-off
--------

``make LEVEL=rast16 signoff``::

    figures: ... cell_area_um2=10250 wire_length_um=4.5279e+05 power_mw=33.437 period_ns=1 setup_slack_ns=0.025793 hold_slack_ns=0.005947 ...
    SIGNOFF FAIL rast16 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The record had no ``rast16`` row yet; every other check, the 10 goals and
10 faults among them, passed. The ``--record`` run on the same layout::

    SIGNOFF PASS rast16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every own check of ``make signoff`` passed (four-state checks on RTL and
final netlist, design targets, clock metrics at both corners, the abstract
against r25's table with 556 ports in order, the scan shift through 16
chains, the drain run on the final netlist, both proofs), and so did the
own goals::

    pass  slvt_share_pct  6.521 (max 10)
    pass  functional_hold_buffers  1506 (max 1600)
    pass  scan_hold_buffers  138 (max 200)
    pass  macro_classes_setup_worst_ps  164.5 (min 20)
    own goals: PASS

``make signoff`` itself exited non-zero, because its sign-off run was the
one before the record existed. No whole ``make LEVEL=rast16 signoff`` was
run again after the record was committed.

Before and after
----------------

Release 1.2 (the 8-sample block at 1.0 GHz) was rebuilt from a clean clone
of babfee9 (``make gds``; sign-off ``--only
parasitics,slack,power,ir,placement,clocks`` under its own configuration),
and gave r18's figures again (cell area 9,583.4 um2, 30.165 mW, setup
+25.3 ps, hold +3.8 ps). All three columns were read by this commit's
scripts: ``make report-figures`` (release 1.2 with the core period at
1,000 ps), ``make check-clocks``, ``make compare-bundle`` and
``scripts/compare_runs.py``, which wrote the table (classes listed where
any column keeps less than 150 ps, and every macro class). Power is at TT
with the workload; the macros' power is their stated figure.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.2, 1.0 GHz (babfee9 rebuilt)
     - rast16 baseline (r27)
     - rast16 closure (r29)
   * - setup at SS, ``func`` (sign-off, ps)
     - +25.3
     - +25.9
     - +25.8
   * - setup TNS at SS, ``func`` (path report, ps)
     - 0.0 (0 ends)
     - 0.0 (0 ends)
     - 0.0 (0 ends)
   * - hold at FF / SS (sign-off, ps)
     - +3.8 / +19.9
     - +2.7 / +14.1
     - +5.9 / +17.1
   * - setup at SS: convert, register to register (ps)
     - +28.3
     - +29.9
     - +33.4
   * - setup at SS: classify, register to register (ps)
     - +35.7
     - +32.3
     - +30.0
   * - setup at SS: splitter, register to register (ps)
     - +28.2
     - +28.7
     - +28.6
   * - setup at SS: reciprocal, register to register (ps)
     - +29.5
     - +28.1
     - +27.9
   * - setup at SS: projection, register to register (ps)
     - +32.4
     - +31.8
     - +29.8
   * - setup at SS: edge setup, register to register (ps)
     - +32.2
     - +29.1
     - +30.1
   * - setup at SS: tile walker, register to register (ps)
     - +44.9
     - +25.8
     - +25.8
   * - setup at SS: setup queue control, register to register (ps)
     - +79.0
     - +151.3
     - +145.1
   * - setup at SS: output queue control, register to register (ps)
     - +137.0
     - +191.2
     - +192.8
   * - setup at SS: into the input queue macros (estimate) (ps)
     - +151.8
     - +247.5
     - +236.3
   * - setup at SS: out of the input queue macros (estimate) (ps)
     - +718.0
     - +702.9
     - +702.5
   * - setup at SS: into the setup queue macros (estimate) (ps)
     - +189.9
     - +118.9
     - +164.5
   * - setup at SS: out of the setup queue macros (estimate) (ps)
     - +688.8
     - +711.2
     - +713.5
   * - setup at SS: into the output queue macros (estimate) (ps)
     - +406.6
     - +492.6
     - +493.4
   * - setup at SS: out of the output queue macros (estimate) (ps)
     - +718.2
     - +722.9
     - +722.8
   * - setup at SS: clock-gate enables (ps)
     - +85.3
     - +124.5
     - +131.2
   * - setup at SS: stall copies to pipeline enables (ps)
     - +70.2
     - +107.9
     - +114.8
   * - setup at SS: coefficient broadcast into the coverage array (ps)
     - +30.3
     - +31.7
     - +32.8
   * - setup at SS: shared reciprocal into projection (ps)
     - +30.1
     - +29.0
     - +30.5
   * - setup at SS: shared reciprocal into the splitter (ps)
     - +166.9
     - +133.2
     - +133.9
   * - cells with a threshold voltage: LVT / SLVT
     - 57,630 / 3,711
     - 59,486 / 4,093
     - 59,874 / 4,177
   * - SLVT share (%)
     - 6.05
     - 6.44
     - 6.52
   * - cell area: registers (um2)
     - 4,177.6
     - 4,359.2
     - 4,359.2
   * - cell area: clock gates (um2)
     - 21.0
     - 22.0
     - 22.0
   * - cell area: clock tree buffers (um2)
     - 160.7
     - 160.3
     - 160.3
   * - cell area: logic (um2)
     - 4,810.0
     - 5,247.0
     - 5,246.9
   * - cell area: hold buffers (um2)
     - 74.3
     - 91.7
     - 129.5
   * - cell area: repair buffers (um2)
     - 176.1
     - 239.5
     - 239.4
   * - cell area: repair logic (um2)
     - 99.7
     - 28.3
     - 28.3
   * - cell area: port buffers (um2)
     - 34.1
     - 34.4
     - 34.5
   * - cell area: tie cells (um2)
     - 29.9
     - 29.9
     - 29.9
   * - cell area: taps (um2)
     - 107.6
     - 112.4
     - 112.4
   * - cell area, all cells (um2)
     - 9,583.4
     - 10,212.2
     - 10,250.1
   * - power at TT: macros (mW)
     - 23.793
     - 24.287
     - 24.287
   * - power at TT: registers (mW)
     - 3.101
     - 4.337
     - 4.338
   * - power at TT: clock gates (mW)
     - 0.056
     - 0.066
     - 0.066
   * - power at TT: clock tree buffers (mW)
     - 1.994
     - 2.522
     - 2.524
   * - power at TT: logic (mW)
     - 0.893
     - 1.677
     - 1.682
   * - power at TT: hold buffers (mW)
     - 0.052
     - 0.061
     - 0.077
   * - power at TT: repair buffers (mW)
     - 0.167
     - 0.378
     - 0.379
   * - power at TT: repair logic (mW)
     - 0.037
     - 0.014
     - 0.014
   * - power at TT: port buffers (mW)
     - 0.072
     - 0.071
     - 0.070
   * - power at TT, workload (mW)
     - 30.165
     - 33.413
     - 33.437
   * - leakage at TT: cells / macros (mW)
     - 0.1070 / 1.1601
     - 0.1178 / 1.1601
     - 0.1190 / 1.1601
   * - leakage at TT: LVT / SLVT cells (mW)
     - 0.0720 / 0.0350
     - 0.0766 / 0.0412
     - 0.0767 / 0.0424
   * - hold buffers, functional: all / needed at sign-off
     - 880 / 647
     - 1,036 / 677
     - 1,506 / 917
   * - hold buffers, scan: all / needed at sign-off
     - 106 / 43
     - 136 / 72
     - 138 / 43
   * - ``clk`` insertion SS / FF, every sink (ps)
     - 275.2 / 163.7
     - 266.5 / 157.5
     - 265.9 / 157.1
   * - ``clk`` skew SS / FF, every sink (ps)
     - 59.9 / 38.5
     - 65.7 / 42.1
     - 65.6 / 42.0
   * - clock latency / skew at the registers (sign-off, ps)
     - 254.1 / 28.3
     - 249.5 / 29.1
     - 249.4 / 27.8
   * - static IR drop (%, mV)
     - 0.34, 2.36
     - 0.35, 2.48
     - 0.35, 2.48
   * - coverage array: cells / registers / area (um2)
     - 1,477 / 169 / 201.6
     - 2,191 / 161 / 293.7
     - 2,194 / 161 / 293.8
   * - tile walker: cells / registers / area (um2)
     - 6,040 / 1,258 / 961.9
     - 7,789 / 1,745 / 1,318.6
     - 7,806 / 1,745 / 1,320.2
   * - all units: cells / registers / area (um2)
     - 62,025 / 11,430 / 9,583.4
     - 64,263 / 11,909 / 10,212.2
     - 64,735 / 11,909 / 10,250.1

Cells on a flow-inserted path are counted with the unit of the first
register or macro that they feed. The coverage array doubles its lanes
(1,477 to 2,194 cells) and the tile walker grows by its broadcast copies
(6,040 to 7,806 cells); the block's cell area grows by 7.0% and its power
by 10.8%, over half of the rise in registers and the clock tree.

DRC windows
-----------

Sign-off's DRC judges 59 of the die's 294 windows a draw. The default draw
and seeds 1 and 2 passed with no marker beyond the rules that stock blocks
also break; ``scripts/drc_windows.py`` counts them::

    Seed        Windows    New  Judged so far
    default          59     59      59 of 294
    seed_1           59     38      97 of 294
    seed_2           59     30     127 of 294

    13  .xx..xxx.xxx...xxxxxx
    12  ....xxxxx.x.....xx.xx
    11  ..x..xxxx.x.....x.xxx
    10  x.....x..x......x..xx
     9  .xx..x.x..x....xx...x
     8  .x...xxx.xxxx.xxx.xx.
     7  .xx..x.xx.xxx..x.....
     6  .xx...xx.xxx.xxxx....
     5  ..x..x.x.xxx.xx......
     4  ..xx.xxx.x.....x.....
     3  ..xxxxxx..x.....x....
     2  ..xxx..x.x.x...xxxxxx
     1  ..x.x..x.xx.....xx.x.
     0  ......x..x......x....

Seeds 3 and 4 were started and stopped unfinished at the end of the
session, and seeds 5 to 8 were not run, so 167 windows (56.8% of the die)
stand unjudged by DRC. r30 ran the whole sign-off again after the record
and DRC seeds 1 to 8 on the same final DEF (206 of 294 windows).

CI
--

A fresh clone of commit c713256 ran ``.ci/run`` with an empty HOME and only
PATH set, and passed in 7 min 25 s: for each level side by side, the
design, bench, coverage and mutation checks (the lock is not applicable in a
clone that has no lock to compare), the four-state check of the RTL,
synthesis and the flow through global placement, both proofs
(EQUIVALENT), ``signoff run --early`` on the placed design and the floorplan
check (``rast`` 55.75%, ``rast16`` 54.99%, 54 +/- 2), and for ``rast`` the
netlist digest against release 2.0 (PASS). The run before it, at commit
accf7cb, failed in both levels: under ``make -j 2`` the flow started its
floorplan step before the synthesis step had written its database, which
commit c713256 mends.

The layout picture is ``runs/r29-rast16-layout.png``.
