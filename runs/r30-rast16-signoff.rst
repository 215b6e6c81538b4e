r30: rast16, whole sign-off after the record, DRC over twelve draws, trial views
================================================================================

r29 closed ``rast16``, but its whole ``make LEVEL=rast16 signoff`` ran
before the derivative's rows stood in ``runs/signoff.csv``, so its sign-off
run failed on ``record`` alone and ``SIGNOFF PASS`` came from the
``--record`` run; and its DRC had judged 127 of the 294 windows. This run
repeats the whole sign-off on the same build, runs the remaining DRC
draws and three more, and builds the hand-off views as a trial. No setting,
script or source of the layout changed.

What was run
------------

- ``make LEVEL=rast16 signoff`` at commit 6fbd0f0, in the build folder of
  r29, from 15:01 to 15:45 (44 min 40 s). The flow's stages ran again
  (4 min to GDS), because ``flow/flow.mk`` had changed at c713256 after
  r29's flow had run. The sign-off run took 34 min at four threads; the own
  checks, both proofs, ``make report-figures`` and ``make check-own-goals``
  followed. The make steps after the sign-off run read the Makefile with
  the DRC targets of cac0341 added, which change none of them.
- ``signoff run signoff/rast16.toml --only drc --seed N`` for seeds 3 to 8,
  each with its own ``--out``, three threads each: seeds 3 to 5 by hand from
  15:01, seeds 6 to 8 by ``make -j 3 LEVEL=rast16 drc-seeds DRC_SEEDS="6 7
  8"`` from 15:21, with a first, uncommitted form of the target that keyed
  a seed by the date of the GDS.
- ``make -j 5 LEVEL=rast16 drc-windows`` at commit cac0341, from 15:50 to
  16:01: it ran seeds 1 to 5 again, found seeds 6 to 8 judged on the current
  stream, and wrote the table below.
- ``make LEVEL=rast16 drc-windows`` once more (34 s): every seed judged on
  this stream already, the same table.
- Seeds 9 to 11 by ``make -j 3 LEVEL=rast16 drc-seeds`` at commit c04825e,
  and the table over all twelve draws.
- ``make LEVEL=rast16 views`` at commit 1c1e512, as a trial.
- ``signoff run signoff/rast16.toml --release`` at commit 07ae540, as a
  trial (below).
- Release 1.1's pending proof, tried again (below).

The final DEF
-------------

The flow wrote the same final DEF as r29 (sha256 38df4681..., as at
c713256). The GDS stream it wrote differs from r29's in its plain sha256
(6c42c9e4... against 5aaedabd...) and not in size (92,702,860 bytes): the
stream carries the time of writing in the header of the library and of
each structure. ``scripts/gds_digest.py`` hashes a stream with those dates
zeroed. r29's stream was removed when the flow ran again, so it was compared
through the DRC windows that sign-off cut from each: 165 windows cut from
r29's stream by seeds 1 to 5 (before they ran again), 153 from this run's
stream by the default draw and seeds 6 to 8, 112 windows in both, and all
112 have equal digests. Seeds 1 to 5, run again on this run's stream, gave
the same marker counts as on r29's (89,370, 88,198, 91,754, 88,929 and
87,302 stock markers, none beyond the stock set).

The DRC targets key each seed by the digest of the stream that it judged
(``DRC_DIR/seed_N/layout.digest``). Seeds 6 to 8 started at 15:21 and 15:22,
after this run's stream was written (15:05:20) and before any later write;
their digest files were copied from the current digest by hand once the
target existed, and seeds 1 to 5 were run again by the target.

Sign-off
--------

``make LEVEL=rast16 signoff``::

    figures: ... cell_area_um2=10250 wire_length_um=4.5279e+05 power_mw=33.437 period_ns=1 setup_slack_ns=0.025793 hold_slack_ns=0.005947 ...
    PASS  goals        10 of 10 items passed, 0 s
    PASS  faults       10 of 10 items passed, 330 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rast16: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four not applicable: the configuration freezes nothing, no rebuilt view
is listed, the kit has no antenna rules, and no macro is a hardened block.
Sign-off's comparison with the RTL (``rtl``) again settles 983 of its
37,443 compare points by random runs of 20,000 cycles
(``u_coverage.partial``), as in r29.

Every own check passed: the four-state check on the RTL and on the final
netlist (132 tiles each), the design targets, the clock metrics at both
corners, the abstract against r25's table, the scan shift through 16 chains
(11,909 flops), the drain run on the final netlist, and both proofs
(EQUIVALENT). The figures add up to sign-off's power (33.4372 mW, leakage
1.2791 mW), and the own goals::

    pass  slvt_share_pct  6.521 (max 10)
    pass  functional_hold_buffers  1506 (max 1600)
    pass  scan_hold_buffers  138 (max 200)
    pass  macro_classes_setup_worst_ps  164.5 (min 20)
    own goals: PASS

The figures equal r29's: setup +25.8 ps at SS, hold +5.9 ps at FF, 10,250.1
um2 of cells, 33.44 mW at TT. The layout picture is r29's
(``runs/r29-rast16-layout.png``), since the DEF is the same.

DRC windows
-----------

Each draw judges 59 of the die's 294 windows. Every draw passed, with no
marker beyond the rules that stock blocks also break. ``make LEVEL=rast16
drc-windows`` over the default draw and seeds 1 to 8, as asked, and then
with ``DRC_SEEDS`` = 1 to 11, after seeds 9, 10 and 11 had run (``make -j 3
LEVEL=rast16 drc-seeds DRC_SEEDS="9 10 11"``, 11 min 11 s at commit
c04825e)::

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

    225 of 294 windows judged (76.5% of the die), 69 not judged

    13  .xxxxxxx.xxx...xxxxxx
    12  .xxxxxxxxxxxx..xxxxxx
    11  .xxxxxxxxxx....xx.xxx
    10  x.x.xxxxxxx....xxxxxx
     9  .xx.xxxxxxx.x..xxx.xx
     8  .xxx.xxxxxxxxxxxxxxxx
     7  .xxx.xxxxxxxxxxxxx.xx
     6  xxx..xxxxxxxxxxxxx.x.
     5  .xx.xxxxxxxxxxxxx..x.
     4  ..xx.xxx.xxx...xxx.x.
     3  x.xxxxxxxxx....xxxxxx
     2  .xxxxxxxxxxx..xxxxxxx
     1  .xxxxxxxxxx....xxxxxx
     0  .x..xxx.xxx.x..xxxxxx

Rows count from the south edge, columns from the west, x judged. Over the
default draw and seeds 1 to 8 the count was 206 of 294 (88 not judged).
Stock markers per draw, by rule, for the default draw and seed 8, from the
same table::

    Rule             default      seed_8
    V7.M8.AUX.2        29143       29350
    V6.M7.AUX.2        21473       21762
    V4.M5.AUX.2        14430       14486
    V5.M6.AUX.2         8343        8655
    V2.M3.AUX.2         6912        7169
    M1.S.2              3226        3400
    LIG.S.4-5           3125        3305
    M4.S.5              1280        1495
    total              88513       90219

Seeds 9 to 11 counted 90,511, 87,050 and 89,570 stock markers. Of the 69
windows that no draw judged, 11 lie in column 0 (the west edge) and 26 in
columns 12 to 14, which the draws seldom pick; the rest are spread over the
die. Release 2.0 judged 210 of 294 over nine draws (r22).

A trial run at the release bars
-------------------------------

``signoff run signoff/rast16.toml --release --out
build/rast16/signoff-release-trial`` at commit 07ae540, on the same
layout, four threads (27 min 36 s)::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rast16: 30 passed; not applicable: frozen, antenna, rebuilt, levels

So nothing in this layout stands open against the release bars. It is not
the release: the locked limits do not hold the derivative's outline yet,
and the release, with its views and a clean-checkout rebuild, follows once
they do.

Trial hand-off views
--------------------

``make LEVEL=rast16 views`` at commit 1c1e512 built the views from r29's
final database and this run's extraction (2 min 59 s): GDS, LEF, netlist,
the scan description of 16 chains, SPEF, a Liberty model a corner, each
written in a session of its own with one corner loaded, and the
constraints of both modes. Their check passed (``views: PASS``): each
port group's model delay against the flat timing of the same layout at SS
and FF differs by at most 0.56 ps (``scan_out`` late at SS), and the fast
model's output delays are the fast corner's own (``tile_data`` late 233.8
ps at FF against 414.7 ps at SS). They are a trial: the derivative is not
released, and no view was handed off.

CI and release 2.0
------------------

A fresh clone of commit cac0341 ran ``.ci/run`` with an empty HOME and only
PATH set, and passed in 5 min 33 s: for each level, the design, bench,
coverage and mutation checks, the four-state check of the RTL, synthesis and
the flow through global placement, both proofs (EQUIVALENT), ``signoff run
--early`` on the placed design and the floorplan check (``rast`` 55.75%),
and for ``rast`` the netlist digest against release 2.0 (PASS, d3051f55...).
``make final`` in the same clone then took ``rast`` to its final DEF in
2 min 1 s: sha256 e841e288..., r22's (T2), since cac0341 changed the
Makefile, which both builds read.

Commit 8f4bfc4 then changed how the Makefile writes its stage stamps: each
stamp is hashed in one shell under a temporary name of its own, because
``make LEVEL=rast16 views``, started beside ``make LEVEL=rast16 drc-seeds``,
failed at once when the other make removed the temporary file of the same
stamp; and a missing input file now stops the stamp. The stamps' content is
the same (a test stamp written by both forms compared equal, and ``make
LEVEL=rast16 gds`` after the change rewrote no stamp and ran no stage).
A fresh clone of 8f4bfc4 ran ``.ci/run`` the same way and passed in 6 min
0 s (floorplan check ``rast`` 55.75%, ``rast16`` 54.99%, netlist digest
PASS, four proofs EQUIVALENT), and ``make final`` there gave ``rast``'s
final DEF with r22's sha256 again (2 min 4 s).

Sign-off's RTL comparison at a higher patience
----------------------------------------------

Sign-off's comparison of the final netlist with the RTL (``rtl``) passes,
but settles 983 of its 37,443 compare points, the coverage array's partial
sums, by 64 random runs of 20,000 cycles rather than by proof. One run
tried whether more effort decides them: ``signoff run --only rtl`` on a
copy of ``signoff/rast16.toml`` outside the repository with ``patience = 4``
added (11 min 13 s, four threads). It left the same 983 points to the
random runs. Its SAT step ran with the same conflict limit of 3,000 as at
the default patience (the command in the check's folder), so patience
raises the time-outs only. The configuration stays at the default, and the
project's own proofs of both netlists (EQUIVALENT) stand for those points.

Release 1.1's pending proof, tried again
----------------------------------------

Release 1.1's pending list (commit 49de671) holds one row whose reason
starts with ``tool:``: sign-off's equivalence check of the ECO's final
netlist. Release 1.1 was rebuilt from a clean clone of 49de671 by ``make
eco`` (3 min 0 s; the rebuilt release 1.0 final DEF equals the released
one), and ``signoff run signoff/rast_eco.toml --only equiv`` ran again with
signoff 1.6d (13 min 0 s, four threads). It left the same five registers
undecided, as in r15 and r22::

    OPEN  equiv        5 of 6 items passed, 777 s
            error registers: 5 of 11446 registers' next states are undecided: u_front_end.u_classify.guard_y_low[0][14], ...

The row stays in that commit's pending list, and release 1.1 stays not
signed off.

What was not done
-----------------

- No draw beyond seed 11 was run, so 69 windows stand unjudged.
- The outline is not in the locked limits, and the derivative has no
  release, hand-off views or clean-checkout rebuild; these follow once the
  locked limits hold the outline.
