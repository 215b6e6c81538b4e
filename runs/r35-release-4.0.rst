r35: release 4.0 from a clean checkout
======================================

Release 4.0 is commit 1e521f1: the settings of r34c and the figures that
``signoff run --record`` wrote from it. A fresh clone of that commit beside
the lock, with an empty build folder (a link to a new folder under
/var/cache), at the Makefile's pinned thread counts (4 synthesis, 6 flow,
4 sign-off):

- ``make LEVEL=rast16 signoff``: 53 min 36 s beside the DRC draws, exit 0.
  The flow's stages took 4 min in all. The final DEF has sha256
  da0c8bf5..., equal byte for byte to r34c's, and the GDS's digest with
  its dates zeroed is 92f1c776..., equal to r34c's.
- ``signoff run signoff/rast16.toml --release`` on the same build, into a
  folder of its own (32 min 29 s).
- ``make LEVEL=rast16 views`` after it: 3 min 4 s.
- From the same clone, release 2.0: ``make check-netlist final``
  (7 min 47 s).
- Release 3.0 once, from a clean clone of bb08ea0 in a folder with no lock
  beside it: ``make LEVEL=rast16 signoff`` (42 min 57 s).
- DRC seeds 1 to 12, three threads each, in r34c's build, whose stream
  digest equals this one's, and ``make LEVEL=rast16 drc-windows``.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rast16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: bench_samples_per_cycle=16 bench_latency_cycles=29 bench_cycles_per_tile=4 bench_cycles_per_triangle=3 synth_cells=60819 die_area_um2=28777 core_area_um2=27301 cell_area_um2=10250 wire_length_um=4.735e+05 power_mw=33.683 period_ns=0.909 setup_slack_ns=0.02661 hold_slack_ns=0.0065 ...

``signoff run --release`` on the same build::

    SIGNOFF PASS rast16: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals check passed 12 of 12 items, the die area (28,777 um2) among
them, and the faults check 11 of 11, the new ``drain_run_period`` fault of
``make check-period`` among them. The rtl check again settles 984 of
37,443 compare points (``u_coverage.partial``) by 20,000 random cycles,
as it settled 983 on release 3.0. The mutants check passes with 29 of 30
(96.7%) with the gate checks and 28 of 30 (93.3%) by the design's own
bench alone, and 20 of 20 in control.

Own checks and proofs, all passing::

    XCHECK PASS (132 tiles taken)
    design_targets: PASS
    clock_metrics: PASS at slow
    clock_metrics: PASS at fast
    check_abstract: PASS
    scan_shift: PASS (16 chains, 11909 flops)
    drain run PASS on .../6_final.v
    own goals: PASS

Both proofs end ``EQUIVALENT (exit 0)``. The own goals::

    pass  slvt_share_pct  8.384 (max 12)
    pass  functional_hold_buffers  922 (max 1600)
    pass  scan_hold_buffers  135 (max 200)
    pass  macro_classes_setup_worst_ps  124.8 (min 20)

Views
-----

::

    views: ss func  tile_out late         113 ports, model   488.2 ps, worst difference +0.314 ps at tile_data[21]
    views: ss func  scan_out late          16 ports, model   625.8 ps, worst difference +0.772 ps at scan_out[11]
    views: 16 scan chains described
    views: PASS

The model agrees with the flat timing of the routed layout within 0.77 ps
in every port group. The views are named ``rast``, with Liberty at SS and
FF for the 0.909 ns clock, and are built, not committed.

Release 2.0 and release 3.0
---------------------------

From the release clone, release 2.0's synthesized netlist passes its digest
check and its final DEF equals r22's::

    netlist_digest: PASS build/synth/rast.v equals the reference d3051f55c67c1cd384c28ace097940c75dc8b1ef5834cfa319c927cd5970fdd8
    e841e2883a9d7a41aa9e1b74476c872baa035fcb80c058836c0d772f10f0c424  build/flow/results/asap7/rast/base/6_final.def

The same held at commit 793309f, the first commit that changed files both
levels read (``macros.tcl``, ``route_pre.tcl``, ``recover.tcl`` and the
new ``route_repair.tcl``, each of whose new steps acts only when the level
sets it or the router leaves a marker).

Release 3.0 from a clean clone of bb08ea0 in a folder with no lock beside
it, judged by the limits committed there::

    SIGNOFF PASS rast16: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels
    38df46810efdc1750a604e4da89d5779ec7282dc43c11356801bc1f65a038cd7  build/rast16/flow/results/asap7/rast/base/6_final.def

Its own checks, both proofs and its own goals passed, and its final DEF is
r29's.

DRC
---

Every draw passed, with no marker beyond the rules that stock blocks break
too. Over the default draw and seeds 1 to 12, 230 of the die's 294
windows are judged (78.2%). Of the 64 left, 46 lie at least half over a
macro, which holds no layout of its own, and 14 of the 60 windows over
macros were drawn. From ``make LEVEL=rast16 drc-windows``, rows from the
south edge (x judged, . not judged, m not judged and at least half over a
macro)::

    13  .xxxxxxx.xxxxmmxxxxx.
    12  .xxxxxxxxxxxxmmxxxxxx
    11  mx.xxxxxxxxxmmmxxxxxx
    10  xxxxxxxxxxxmmmmxxxxxx
     9  mxx.xxxxxxxmxmmx.xmxx
     8  mxxxmxxxxxxxxxxxxxxxx
     7  m.xxmxxxxxxxxxxxxxmxx
     6  xxx.mxxxxxxxxxxxxxmxx
     5  mxx.xxxxxxxxxxxxx.mxx
     4  mxxxmxxxxxxxmmmxxxmxx
     3  x.xxxxxxxxxmmmmxxxxxx
     2  mxxxxxxxxxxmmmxxxxxxx
     1  .xxxxxxxxxxmmmmxxxxx.
     0  .x.xxxx.xxx.xmmxxxxxx

CI
--

``.ci/run`` with an empty HOME on a fresh clone of 560ae7e, the commit that
records this run, passed in 7 min 36 s for both levels: ``make
check-period`` (20 places at 0.909 ns each), the bench, coverage and
mutant checks, synthesis, global placement, both proofs, ``signoff run
--early`` and the floorplan check (``rast16`` at 55.83%, ``rast`` at
55.75%), and ``rast``'s netlist digest. The lock is not applicable there,
since that clone has no lock beside it.

Not run or left open
--------------------

- 64 windows are not judged by any draw, 18 of them off the macros.
- The DRC seeds ran in r34c's build, not the release clone's; the two
  streams have the same digest.
