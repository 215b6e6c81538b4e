r31: release 3.0 (rast16) from a clean checkout
===============================================

Release 3.0 is the 16-sample derivative ``rast16`` at 1.0 GHz, closed in
r29 and signed off on its build folder in r30. At commit bb08ea0 the locked
limits of ``rast16`` hold its frozen outline as a goal on die area (28,760
to 28,790 um2), and the lock holds ``rtl/`` and ``constraints/`` as they
stand; ``signoff lock`` at bb08ea0 gave ``LOCK PASS`` (0 of 34 locked files
missing or changed). No RTL, constraint, script or layout setting changed.
This run rebuilds the release from a clean clone of bb08ea0, judges it by
those limits, builds its hand-off views, shows release 2.0 unmoved from the
same checkout, and adds DRC draws.

What was run
------------

A clean clone of bb08ea0 in a folder beside the main checkout, so that
``signoff lock`` compares it with the locked limits, with an empty build
folder (``build`` a link to a new folder). Thread counts are those that the
Makefile pins: four for synthesis, six for the flow, four for the sign-off
run (``signoff run -j 4``).

.. list-table::
   :header-rows: 1

   * - Step
     - Time (UTC, 2026-12-24)
     - Duration
     - Result
   * - ``make LEVEL=rast16 signoff``: synthesis and the flow to GDS
     - 18:48:48 to 18:51:35
     - 2 min 47 s
     - final DEF sha256 38df4681..., equal to r29's and r30's
   * - the sign-off run (within ``make LEVEL=rast16 signoff``)
     - 18:51:35 to 19:26:09
     - 34 min 34 s
     - ``SIGNOFF PASS``, the outline goal passing
   * - the own checks, both proofs, ``report-figures``, ``check-own-goals``
     - 19:26:09 to 19:34:26
     - 8 min 17 s
     - all pass
   * - ``make LEVEL=rast16 signoff`` in total
     - 18:48:48 to 19:34:26
     - 45 min 38 s
     - exit 0
   * - ``signoff run -j 4 signoff/rast16.toml --release --out
       build/rast16/signoff-release``, started beside it once the GDS
       existed
     - 18:54:39 to 19:29:55
     - 35 min 16 s
     - ``SIGNOFF PASS`` (report: release true, nothing not run)
   * - ``make check-netlist && make final`` (level ``rast``), beside them
     - 19:05:59 to 19:10:09
     - 4 min 10 s
     - netlist digest PASS; final DEF sha256 e841e288..., equal to r22's
   * - ``make LEVEL=rast16 views``, after ``make LEVEL=rast16 signoff``
     - 19:34:46 to 19:37:40
     - 2 min 54 s
     - ``views: PASS``

Sign-off
--------

``make LEVEL=rast16 signoff`` (``build/rast16/signoff-rast16.log``)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  rtl          7 of 7 items passed, 758 s
    PASS  drc          3 of 3 items passed, 1601 s
    PASS  mutants      2 of 2 items passed, 1682 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       10 of 10 items passed, 392 s
    PASS  record       20 of 20 items passed, 0 s
    figures: bench_samples_per_cycle=16 bench_latency_cycles=29 bench_cycles_per_tile=4 bench_cycles_per_triangle=3 synth_cells=58605 die_area_um2=28777 core_area_um2=27301 cell_area_um2=10250 wire_length_um=4.5279e+05 power_mw=33.437 period_ns=1 setup_slack_ns=0.025793 hold_slack_ns=0.005947 ...
    SIGNOFF PASS rast16: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals now hold twelve items, two more than in r30: the die area at
least 28,760 and at most 28,790 um2, both passing at 28,777 um2 (206.550 x
139.320 um). The four not applicable are those of r30: the configuration
freezes nothing, no rebuilt view is listed, the kit has no antenna rules,
and no macro is a hardened block. The mutation check caught 29 of 30 drawn
mutants (28 by the design's own bench alone, 93.3%) and 20 of 20 in the
control logic; the survivor is the reset of the back-end stall register, as
in every earlier run. Sign-off's ``rtl`` check again settles 983 of its
37,443 compare points (``u_coverage.partial``) by 20,000 random cycles.

The own checks that followed (``make LEVEL=rast16 signoff`` log)::

    XCHECK PASS (132 tiles taken)                      (RTL, then the final netlist)
    design_targets: PASS                               (utilization 53.99%, SLVT 6.5%, 554 signal pins on their sides)
    clock_metrics: PASS at slow                        (clk insertion 265.9 ps, skew 65.6 ps)
    clock_metrics: PASS at fast                        (clk insertion 157.1 ps, skew 42.0 ps)
    check_abstract: PASS
    scan_shift: PASS (16 chains, 11909 flops)
    drain run PASS on .../6_final.v
    Verdict: EQUIVALENT (synthesized netlist against the RTL)
    Verdict: EQUIVALENT (final netlist against the synthesized one)
    figures: groups add up to 33.4372 mW against sign-off's 33.4372 mW, leakage 1.2791 against 1.2791 mW
    pass  slvt_share_pct  6.521 (max 10)
    pass  functional_hold_buffers  1506 (max 1600)
    pass  scan_hold_buffers  138 (max 200)
    pass  macro_classes_setup_worst_ps  164.5 (min 20)
    own goals: PASS

The figures equal r29's and r30's: setup +25.8 ps at SS and hold +5.9 ps at
FF in both modes (+17.1 ps at SS), 10,250.1 um2 of cells, 33.44 mW at TT with
the workload (24.29 mW in the macros), 1.279 mW of leakage, static drop
0.355% (2.48 mV), clock latency 249 ps and skew 28 ps as sign-off reads
them.

``signoff run signoff/rast16.toml --release`` on the same build ended with
the same 30 checks passing and ``SIGNOFF PASS rast16``; its report gives
``release: true`` and an empty list of checks not run.

Views
-----

``make LEVEL=rast16 views`` reused the extraction of the sign-off run, ran
the scan shift again and ended with::

    views: 554 signal pins in the abstract
    views: abstract 206.550 x 139.320 um, die 206.550 x 139.320 um
    views: 554 signal pins in the netlist
    views: 554 signal pins in rast_ss
    views: 554 signal pins in rast_ff
    views: rast_ss.lib marks 0 of 1092 timing groups as typical only
    views: rast_ff.lib marks 0 of 1092 timing groups as typical only
    views: ss interpolation bound 3.45 ps against a tolerance of 5.0 ps
    views: ff interpolation bound 2.05 ps against a tolerance of 5.0 ps
    views: rast_ss.lib holds 4 scan_en arcs
    views: rast_ff.lib holds 4 scan_en arcs
    views: ss func  scan_out late          16 ports, model   586.9 ps, worst difference +0.560 ps at scan_out[11]
    views: ss scan_en setup reaches 11993 of 11993 test enables
    views: 16 scan chains described
    views: PASS

The views are ``rast.gds``, ``rast.lef``, ``rast.v``, ``rast_ss.lib`` and
``rast_ff.lib`` (1.0 ns ``clk``), ``rast_ss.spef``, ``rast_tt.spef``,
``rast_ff.spef``, ``rast_func.sdc``, ``rast_shift.sdc`` and ``rast.stil``, in
``build/rast16/views``; the LEF macro and the Liberty cell are named
``rast``. The abstract check against the derivative's own pin table (r25)
passed in ``make LEVEL=rast16 signoff``. Each corner's port timing was
written in a session of its own, and the models come from an SDC without a
driving cell. The model's port arcs agreed with the flat timing of the
routed block within 0.56 ps in every port group that the check compares, at
SS and FF, in both modes (largest: ``scan_out[11]``, late, at SS). The worst
model arc of each port group is in the integration notes, beside release
2.0's. The FF model's arcs are the fast corner's: its ``prim_ready`` clock to
output is 271.3 ps against 475.7 ps at SS.

Release 2.0 from the same checkout
----------------------------------

``make check-netlist`` synthesized ``rast`` and compared it with the digest
recorded from r22::

    netlist_digest: PASS build/synth/rast.v equals the reference d3051f55c67c1cd384c28ace097940c75dc8b1ef5834cfa319c927cd5970fdd8

``make final`` then ran the flow of ``rast`` to its final DEF, whose sha256
is e841e2883a9d7a41aa9e1b74476c872baa035fcb80c058836c0d772f10f0c424, r22's.

A clone of b47b6c0, release 2.0's own commit, now fails ``signoff lock``
beside the new lock::

    fail files: 4 of 34 locked files are missing or changed: constraints/rast_func.sdc, rtl/rast.v, signoff/rast.limits.toml, signoff/rast16.limits.toml
    LOCK FAIL

so release 2.0 is rebuilt from bb08ea0 or a later commit of the main
branch, which gives its netlist and final DEF byte for byte (above). The
README's rebuild table says so.

Once the release 3.0 runs and the CI run had ended, ``make signoff`` of
``rast`` ran in the same clean checkout of bb08ea0, on the final DEF above
(20:42:49 to 21:21:27, 38 min 38 s; the flow's stages were already built)::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... cell_area_um2=9780.2 ... power_mw=31.447 period_ns=0.909 setup_slack_ns=0.026266 hold_slack_ns=0.003899 ...
    SIGNOFF PASS rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Every own check passed (four-state checks on RTL and netlist, design
targets, clock metrics at both corners, the abstract, the scan shift
through 16 chains of 11,430 flops, the drain run), both proofs ended
EQUIVALENT, and the own goals::

    pass  slvt_share_pct  6.997 (max 20)
    pass  functional_hold_buffers  1283 (max 1300)
    pass  scan_hold_buffers  111 (max 150)
    pass  macro_classes_setup_worst_ps  107.9 (min 20)
    own goals: PASS

The sign-off figures equal r22's. The worst setup into the macros reads
107.9 ps against r22's 107.6 ps on the same final DEF: the path report that
gives it changed its timer model at commit 8e85c32 (r26), after r22. So
release 2.0 passes its whole sign-off under the new lock at the release
commit of release 3.0.

DRC windows
-----------

Seeds 12 to 28 ran in the build folder of the main checkout, whose
final DEF is the same (sha256 38df4681...) and whose GDS stream has the same
digest with its dates zeroed as the clean checkout's
(``scripts/gds_digest.py``: 9ec8917f... for both), so the draws judge
release 3.0's stream. Each ran ``signoff run -j 3 signoff/rast16.toml
--only drc --seed N`` into its own folder, by ``make -j 2`` (seeds 12 and
13, 14 and 15, 16 and 17), ``make -j 3`` (18 to 20) and ``make -j 4`` (21
to 24, 25 to 28) ``LEVEL=rast16 drc-seeds``, from 18:49 to 20:27, beside the
release runs. Every draw passed, with no marker beyond the 14 rules that
stock blocks also break (86,796 to 91,754 such markers a draw). ``make
LEVEL=rast16 drc-windows DRC_SEEDS="1 ... 28"`` at commit 99caf9b, which
marks the windows that lie over a macro, tabulated the default draw of the
sign-off run of r30 (the same stream) and seeds 1 to 28 (1 min 31 s)::

    Seed        Windows    New  Judged so far
    default          59     59      59 of 294
    seed_1           59     38      97 of 294
    seed_2           59     30     127 of 294
    seed_3           59     18     145 of 294
    seed_4           59     18     163 of 294
    seed_5           59     12     175 of 294
    seed_6           59     16     191 of 294
    seed_7           59      9     200 of 294
    seed_8           59      6     206 of 294
    seed_9           59     11     217 of 294
    seed_10          59      4     221 of 294
    seed_11          59      4     225 of 294
    seed_12          59      4     229 of 294
    seed_13          59      4     233 of 294
    seed_14          59      3     236 of 294
    seed_15          59      0     236 of 294
    seed_16          59      3     239 of 294
    seed_17          59      0     239 of 294
    seed_18          59      1     240 of 294
    seed_19          59      2     242 of 294
    seed_20          59      3     245 of 294
    seed_21          59      1     246 of 294
    seed_22          59      0     246 of 294
    seed_23          59      0     246 of 294
    seed_24          59      1     247 of 294
    seed_25          59      1     248 of 294
    seed_26          59      1     249 of 294
    seed_27          59      2     251 of 294
    seed_28          59      0     251 of 294

    251 of 294 windows judged (85.4% of the die), 43 not judged
    9 macros; 60 windows lie at least half over a macro, 24 of them judged
    36 of the 43 windows not judged lie at least half over a macro

Rows count from the south edge, columns from the west; x judged, m not
judged and at least half over a macro, . not judged::

    13  .xxxxxxxxxxxxmxxxxxxx
    12  .xxxxxxxxxxxxmmxxxxxx
    11  mxxxxxxxxxxmmmmxxxxxx
    10  xxxxxxxxxxxmmmxxxxxxx
     9  mxxxxxxxxxxxxxmxxxmxx
     8  mxxxxxxxxxxxxxxxxxxxx
     7  mxxxmxxxxxxxxxxxxxxxx
     6  xxxxmxxxxxxxxxxxxxmxx
     5  mxxxxxxxxxxxxxxxx.mxx
     4  mxxxmxxxxxxxmmmxxxmx.
     3  xxxxxxxxxxxmmmmxxxxxx
     2  xxxxxxxxxxxxmmxxxxxxx
     1  .xxxxxxxxxxmmxxxxxxxx
     0  .x.xxxxxxxxxxmxxxxxxx

The 17 draws of this run added 26 windows to r30's 225. Of the 43 windows
that stay unjudged after 29 draws (the default draw and seeds 1 to 28), 36
lie at least half over a macro: the input queue's register files against
the west edge (column 0), the setup queue's two SRAMs (columns 11 to 14,
south and north), the output queue's register files (column 18) and the
input queue's second column (column 4). The macros are empty cells in the
stream, as the kit has no layout for them, and the draws pick those windows
seldom: 24 of the 60 windows over a macro were judged, against 227 of the
other 234. The 7 others unjudged lie at the die's edges: column 0 rows 0, 1,
12 and 13, (2, 0), (17, 5) and (20, 4).

CI
--

``.ci/run`` on a fresh clone of 56977a9 (the commit that added this
record), with an empty HOME, passed in 5 min 25 s: for both levels the
lock, design, bench, coverage and mutants checks, the four-state check,
synthesis, the layout to global placement, both proofs, the early sign-off
run and the floorplan check (``rast`` 55.75%, ``rast16`` 54.99%), and for
``rast`` the netlist digest against release 2.0 (PASS). Outside the lock's
folder, sign-off reports its lock check not applicable there.

RTL and constraints
-------------------

``git log 01b8075..bb08ea0 -- rtl constraints`` lists no commit: the RTL and
both SDCs are those of the derivative's configuration commit (r23), and
``signoff lock`` compares them with the locked copies (``LOCK PASS``).

Release 1.1's pending proof, tried again
----------------------------------------

Release 1.1's pending list (commit 49de671) holds one row whose reason
starts with ``tool:``: sign-off's equivalence check of the ECO's final
netlist. The sign-off command is still at version 1.6d, as in r30's try. It
was tried again beside the DRC draws: a clean clone of 49de671 in its own
build folder, ``make eco`` (the rebuilt release 1.0 final DEF equals the
released one, as the target checks), then ``signoff run -j 4
signoff/rast_eco.toml --only equiv`` (16 min 53 s for both). It left the
same five registers undecided, as in r15, r22 and r30::

    OPEN  equiv        5 of 6 items passed, 839 s
            error registers: 5 of 11446 registers' next states are undecided: u_front_end.u_classify.guard_y_low[0][14], ...

The row stays in that commit's pending list, and release 1.1 stays not
signed off.

What was not done
-----------------

- 43 windows of the die stand unjudged after 29 draws
  (above).
- Sign-off's ``rtl`` check still settles 983 compare points by random runs;
  no setting of it was changed in this run.
