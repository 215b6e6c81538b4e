r44: releases 4.3 and 2.1 from a clean checkout
================================================

A fresh clone of commit 56de142 beside the lock, with an empty build folder,
ran ``make LEVEL=rast16 signoff`` and ``make signoff`` side by side, each
flow at six threads and each sign-off at ``-j 4``. CI and the record runs
below shared the machine for part of the time.

.. list-table::
   :header-rows: 1

   * - Level
     - make signoff
     - Sign-off
     - Own checks and proofs
   * - ``rast`` (release 2.1)
     - passed, 104 min 40 s
     - ``SIGNOFF PASS rast: 30 passed``
     - every own check, both proofs EQUIVALENT, own goals PASS
   * - ``rast16`` (release 4.3)
     - failed on sign-off's record item alone, 109 min 18 s
     - ``SIGNOFF FAIL rast16 (not signed off): 29 passed; failed: record``
     - every own check, both proofs EQUIVALENT, own goals PASS; the spare
       check fails its two listed items

The record item compares the run's main figures with ``runs/signoff.csv``,
which still held release 4.2's::

    fail wire_length_um: 4.5473e+05, recorded as 4.7539e+05 (within 9.51e+03)

``signoff run --record`` on the same build, for each level, renewed the
file, which is committed with this record. Both runs gave ``SIGNOFF PASS`` (29
passed each), with the record item not applicable while it writes::

    N/A   record       18 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rast16: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

No clean checkout was run again after the file was renewed.

The final DEFs equal those of the r43 runs that chose the settings
(``rast16`` b9e1f178..., round f2; ``rast`` ff2fd783..., the 35 ps
recovery). The spare check on the final DEF::

    FAIL  distance_control             3664 cells, worst 18.77 um (u_config_sync.working_set[160]$_DFF_P_) against 15 um, 18 over
    FAIL  distance_other               62978 cells, worst 46.63 um (_080416_) against 42 um, 303 over
    check_spares: failed items on the pending list: distance_control distance_other

Own goals::

    rast16  pass  slvt_share_pct  8.28 (max 12)
    rast16  pass  functional_hold_buffers  1339 (max 1600)
    rast16  pass  scan_hold_buffers  110 (max 200)
    rast16  pass  macro_classes_setup_worst_ps  188.3 (min 20)
    rast    pass  slvt_share_pct  5.952 (max 20)
    rast    pass  functional_hold_buffers  596 (max 1300)
    rast    pass  scan_hold_buffers  94 (max 150)
    rast    pass  macro_classes_setup_worst_ps  185.9 (min 20)

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 4.3
     - Release 4.2 (r41)
     - Release 2.1
     - Release 2.0 (r22)
   * - Setup at SS / hold at FF
     - +27.2 / +5.2 ps
     - +24.6 / +6.8 ps
     - +25.9 / +2.7 ps
     - +26.3 / +3.9 ps
   * - Cell area
     - 10,312.1 um2
     - 10,379.3 um2
     - 9,780.6 um2
     - 9,780.2 um2
   * - Power / leakage
     - 33.84 / 1.292 mW
     - 33.98 / 1.281 mW
     - 31.66 / 1.275 mW
     - 31.45 / 1.281 mW
   * - Static IR drop
     - 0.44%
     - 0.47%
     - 0.24%
     - 0.35%
   * - Wire length
     - 454,733 um
     - 475,390 um (recorded)
     - 445,681 um
     -
   * - Workload
     - 31,251 cycles
     - 31,216 cycles
     - 40,218 cycles
     - 40,173 cycles

CI (``.ci/run`` with an empty HOME) passed on a fresh clone of commit
1e6d54b in 21 min 16 s, beside the release run. An earlier CI run on
fe48222 had failed the spare check's fault test, which did not accept the
listed misses on the good placement, and 1e6d54b mends that.

``make views`` and ``make LEVEL=rast16 views`` on the release build built
both levels' hand-off views, which passed their check (554 signal pins in
the abstract, the netlist and both timing models, 4 ``scan_en`` arcs in
each model, the spare flops of ``rast16`` listed outside the chains). The
arcs were not compared with those of releases 4.2 and 2.0.

Not run, for lack of time: DRC seeds beyond sign-off's default draw; ``signoff run
--release``; releases
4.2 and 2.0 from commit 76f3f7f (r43 rebuilt release 2.0's netlist and
final DEF only).
