r42: release 4.2 from a clean checkout
======================================

Release 4.2 is commit 5a4f3a4: revision 2's patch set, the patch table and
the metal stage of r41, the ECO's sign-off configuration with the figures
that ``signoff run --record`` wrote in r41, and the recipe of ``make
LEVEL=rast16 eco-views``. A fresh clone of that commit beside the lock,
with an empty build folder, at the Makefile's pinned thread counts, while
other runs of this job shared the machine:

- ``make LEVEL=rast16 signoff``: 74 min 18 s, exit 0. It rebuilt release
  4.1 and signed it off (``SIGNOFF PASS rast16: 30 passed``) with every own
  check, both proofs and every own goal, and its final DEF has sha256
  29dde11e..., r39's, which the metal stage checked before any edit::

    ECO: the rebuilt release 4.1 final DEF equals r39's
    eco_patch: 61 rows applied, 23 nets changed
    eco_route: 0 violations after detailed routing

  It then signed off the ECO's configuration (below) and ran the ECO's own
  checks, all passing. Release 4.2's final DEF has sha256 4e6d606a...,
  equal to r41's, and its stream's digest with dates zeroed is
  7565478b..., equal to r41's.
- ``signoff run signoff/rast16.toml --release``: 27 min 9 s,
  ``SIGNOFF PASS rast16: 30 passed``.
- ``signoff run signoff/rast16_eco.toml --release``: 24 min 26 s,
  ``SIGNOFF PASS rast16_eco: 31 passed``.
- ``make LEVEL=rast16 eco-views``: 2 min 24 s, the views pass their check,
  and the planted lists of spare flops outside scan (one renamed, one
  missing) each fail it.
- Release 2.0 from the same clone: ``make check-netlist final`` (3 min
  13 s). The synthesized netlist passes its digest check and the final DEF
  has sha256 e841e288..., r22's.
- DRC: the default draw and seeds 1 to 12 of sign-off's DRC on release
  4.2's stream, in r41's build, whose stream digest equals this clone's
  (``make -j 3 LEVEL=rast16 eco-drc-windows``).
- CI: ``.ci/run`` with an empty HOME on a fresh clone of 5a4f3a4 passed
  in 11 min 10 s for both levels, with the ECO's checks, beside the
  release runs.

Sign-off of release 4.2
-----------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       16 of 16 items passed, 162 s
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
    PASS  bench        16 of 16 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  goals        17 of 17 items passed, 0 s
    PASS  faults       3 of 3 items passed, 4 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rast16_eco: 31 passed; not applicable: antenna, rebuilt, levels
    figures: ... synth_cells=60833 cell_area_um2=10379 power_mw=33.976 period_ns=0.909 setup_slack_ns=0.024566 hold_slack_ns=0.006832 ...

The ECO's own checks on the clone: the pre-check (the patched release
netlist route), the masks (150,640 library cell placements equal, M2 to M5
and the vias below V5 changed), the four-state checks, targets, clocks,
abstract, scan shift (16 chains, 11,909 flops), the drain run on the final
netlist, the three proofs (EQUIVALENT), the spare check with the control
distance on the pending list, the spare check's faults, 24 of 24 mutants of
the new terms, the figures and release 4.1's own goals.

DRC windows
-----------

::

    Seed        Windows    New  Judged so far
    default          59     59      59 of 294
    seed_1           59     40      99 of 294
    ...
    seed_12          59      3     228 of 294
    228 of 294 windows judged (77.6% of the die), 66 not judged
    47 of the 66 windows not judged lie at least half over a macro

No draw found a marker beyond the 14 rules that stock blocks also break.
Every window over the APB area that the patch touched (columns 8 and 9,
rows 2 to 5) was judged. The map after seed 12, from the south edge (x
judged, . not judged, m not judged and at least half over a macro)::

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

After the release run, seeds 13 to 24 were drawn on the same stream
(``make -j 4 LEVEL=rast16 eco-drc-windows`` with 24 seeds), again with no
marker beyond the stock set. They raise the count to 249 of 294 windows
(84.7% of the die) over 25 draws. Of the 45 windows never judged, 37 lie at
least half over a macro::

    seed_24          59      1     249 of 294
    9 macros; 60 windows lie at least half over a macro, 23 of them judged

    13  .xxxxxxxxxxxxxmxxxxxx
    12  .xxxxxxxxxxxxmmxxxxxx
    11  mxxxxxxxxxxmxmmxxxxxx
    10  xxxxxxxxxxxmmmxxxxxxx
     9  mxx.xxxxxxxxxmmxxxmxx
     8  mxxxxxxxxxxxxxxxxxxxx
     7  mxxxmxxxxxxxxxxxxxxxx
     6  xxxxmxxxxxxxxxxxxxmxx
     5  mxxxxxxxxxxxxxxxx.mxx
     4  mxxxmxxxxxxxmmmxxxmxx
     3  mxxxxxxxxxxmmmxxxxxxx
     2  mxxxxxxxxxxxmmxxxxxxx
     1  .xxxxxxxxxxmmxxxxxxx.
     0  .x.xxxxxxxxxxmxxxxxxx

Release 1.1's tool: row
-----------------------

The sign-off notes ask that every 'tool:' row be tried again. Release 1.1
was rebuilt from a clean clone of 49de671 (``make eco``, 3 min 6 s) and
sign-off's equivalence check of its ECO was run again with signoff 1.6d
(``--only equiv``, 15 min 24 s). It leaves the same five registers
undecided (``u_front_end.u_classify.guard_y_low[0][14]`` to ``[18]``), so
release 1.1 stays not signed off.
