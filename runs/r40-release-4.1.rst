r40: release 4.1 from a clean checkout
======================================

Release 4.1 is commit 6db590c: the flow of r39, its table of spare groups,
the figures that ``signoff run --record`` wrote from r39, and the view
check's two fixes below. A fresh clone of that commit beside the lock, with
an empty build folder, at the Makefile's pinned thread counts (4 synthesis,
6 flow, 4 sign-off):

- ``make LEVEL=rast16 signoff``: 38 min 42 s, exit 0. The final DEF has
  sha256 29dde11e..., equal byte for byte to r39's, and the GDS's digest
  with its dates zeroed is 800530de..., equal to r39's.
- ``signoff run signoff/rast16.toml --release`` on the same build, into a
  folder of its own (29 min 2 s).
- ``make LEVEL=rast16 views`` after it: 3 min 26 s.
- From the same clone, release 2.0: ``make check-netlist final``
  (3 min 20 s).
- Release 4.0 once, from a clean clone of 1e521f1 beside the lock, at the
  start of this job: ``make LEVEL=rast16 signoff`` (43 min 15 s).
- DRC seeds 1 to 12, three threads each, in r39's build, whose stream
  digest equals this one's, and ``make LEVEL=rast16 drc-windows``.
- CI: ``.ci/run`` with an empty HOME on a fresh clone of 6db590c.

First attempt
-------------

The first release commit was 3104532. Its clean checkout built the same
final DEF (29dde11e...) and its release 2.0 check passed, but the whole
sign-off failed in its faults check when the disk filled with older build
folders of this job (``No space left on device`` while the faults were
copying the project). The older folders were removed and the run was begun
again from an empty build folder. ``signoff run --release`` then passed on
that build (35 min 54 s), but ``make LEVEL=rast16 views`` failed its check
twice on our own faults:

- The scan enable's reach was counted against every ``SE`` pin, and the 40
  spare flops hold theirs at their group's tie (11,993 of 12,033 reached).
  ``flow/views_ports.tcl`` now counts the design's test enables.
- The view check paired the spare flops listed outside scan into a
  dictionary and counted 20 of 40. It now reads them by name.

With both fixes (commit 6db590c) the views passed their check on that
build, and the release run was made again from a fresh clone of 6db590c.

Sign-off
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       11 of 11 items passed, 296 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rast16: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... synth_cells=60819 die_area_um2=28777 core_area_um2=27301 cell_area_um2=10379 wire_length_um=4.7539e+05 power_mw=33.976 period_ns=0.909 setup_slack_ns=0.024566 hold_slack_ns=0.006832 ...

``signoff run --release`` on the same build::

    SIGNOFF PASS rast16: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The goals check passed 12 of 12 items, the die area (28,777 um2) among
them, and the faults check 11 of 11. The rtl check settles 986 of 37,443
compare points (``u_coverage.partial``) by 20,000 random cycles, against
984 on release 4.0. The mutants check passes with 29 of 30 with the gate
checks and 28 of 30 (93.3%) by the design's own bench alone, and 20 of 20
in control. The one survivor of both is the stall-reset mutant of every
release since 1.2.

Own checks and proofs, all passing:

::

    XCHECK PASS (132 tiles taken)
    design_targets: PASS
    clock_metrics: PASS at slow
    clock_metrics: PASS at fast
    check_abstract: PASS
    scan_shift: PASS (16 chains, 11909 flops)
    drain run PASS on .../6_final.v
    check_spares: PASS          (after the clock tree)
    check_spares: PASS          (final DEF)
    own goals: PASS

Both proofs end ``EQUIVALENT (exit 0)``. The proof of the final netlist
takes the 480 spare cells and 40 tie nets out of the candidate first.

Views
-----

``make LEVEL=rast16 views`` on the same build, after the sign-off::

    scan_description: 16 chains (0:clk:765 ... 14:clk:764 15:apb_clk:443), 40 spare flops outside scan
    views: ss scan_en setup reaches 11993 of 11993 test enables
    views: 16 scan chains described
    views: 40 spare flops listed outside scan
    views: PASS

The model arcs agree with flat timing within 0.35 ps in every port group
that the check compares (``tile_data[102]``, early, at SS).

The scan description lists the 40 spare flops as outside scan, each with
its clock (36 on ``clk``, 4 on ``apb_clk``).

DRC
---

The default draw and seeds 1 to 12 all passed with no marker beyond the
stock set. Together they judge 228 of the 294 windows (release 4.0: 230
over the same draws on its own layout). 47 of the 66 windows left lie at
least half over a macro. ``make LEVEL=rast16 drc-windows``::

    default          59     59      59 of 294
    seed_12          59      3     228 of 294
    228 of 294 windows judged (77.6% of the die), 66 not judged
    47 of the 66 windows not judged lie at least half over a macro

    Windows by row, from the south edge (x judged, . not judged, m not judged and at least half over a macro)

    13  .xxxxxxx.xxxxxmxxxxx.
    12  .xxxxxxxxxxxxmmxxxxxx
    11  mx.xxxxxxxxmmmmxxxxxx
    10  xxx.xxxxxxxmmmmxxxxxx
     9  mxx.xxxxxxxmxmmx.xmxx
     8  mxxxmxxxxxxxxxxxxxxxx
     7  m.xxmxxxxxxxxxxxxxmxx
     6  xxx.mxxxxxxxxxxxxxmxx
     5  mxx.xxxxxxxxxxxxx.mxx
     4  mxxxmxxxxxxxmmmxxxmxx
     3  m.xxxxxxxxxmmmmxxxxxx
     2  mxxxxxxxxxxmmmxxxxxxx
     1  .xxxxxxxxxxmmmmxxxxx.
     0  .x.xxxx.xxx.xmmxxxxxx

Release 2.0 and release 4.0
---------------------------

From the same clone, release 2.0's synthesized netlist passes its digest
check (d3051f55...) and ``make final`` gives r22's final DEF (sha256
e841e288...), as it did from the clone of 3104532. Release 4.0 from a clean clone of 1e521f1 beside the lock
gave ``SIGNOFF PASS`` (30 passed) with every own check, both proofs and
every own goal, and r34c's final DEF (sha256 da0c8bf5...).

Not checked
-----------

- 66 DRC windows are still not judged, 47 of them over macros. The DRC
  seeds ran in r39's build, not in this clone, on a stream with the same
  digest.
- The views are built and checked, not committed.
- The view check's new spare list was seen to fail only through its own
  fault (20 of 40), not on a planted bad list.
