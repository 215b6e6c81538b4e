r05: whole sign-off from a clean checkout
=========================================

A fresh clone of commit 848720e (RTL of f5b1584), with an empty build
folder, was rebuilt by ``make signoff`` with ``--record``: synthesis, the
flow to GDS, one whole ``signoff run signoff/rast.toml`` in both modes at SS,
TT and FF, and the project's own checks. It took 35 minutes on six cores for
the flow and four for sign-off, and ended with exit status 0.

Sign-off's verdict::

    SIGNOFF PASS rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Excerpts of the reports::

    PASS  slack        36 of 36 items passed
            note: paths that touch fakeram7_64x256, fakeregfile_128x64 are estimates: the timing views are typical only
    PASS  drc          3 of 3 items passed
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 84046 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  lvs          7 of 7 items passed
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 940 of 35985 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
            26 of 30 caught, 20 of 20 in control logic
    N/A   record       18 figures were written to runs/signoff.csv, not compared

The figures written to ``runs/signoff.csv`` equal those of r04, as the flow
runs at a fixed thread count. The own checks::

    XCHECK PASS (71 tiles taken)
    utilization      54.00% (cells 9212 + macros 5078 over core 26463 um2)
    outline_ratio    203.5 x 137.2 um, 1.484
    slvt_share       4.5% (2945 of 65597 cells, at most 32%)
    clk_insertion    275.4 ps (SS), 162.3 ps (FF), at most 350
    clk_skew         65.8 ps (SS), 42.4 ps (FF), at most 80, macro clock pins included
    scan_shift: PASS (16 chains, 11423 flops)

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
   * - setup slack, func, SS / TT / FF
     - +23.1 / +271.6 / +316.2 ps
   * - hold slack, func, SS / TT / FF
     - +19.7 / +9.8 / +6.4 ps
   * - clock latency / skew / slew (sign-off, ``clk``, SS)
     - 256 / 27 / 29 ps
   * - port skew
     - 9 ps
   * - utilization placed (cells, taps and macros over the core)
     - 57.6%
   * - die / core
     - 203.526 x 137.160 um (27,915.6 um2) / 199.206 x 132.840 um (26,462.5 um2)
   * - synthesized cells / placed cells / registers
     - 55,663 / 66,281 / 11,423
   * - power with the workload's activity (TT)
     - 30.2 mW, 23.8 mW of it in the macros
   * - static IR drop
     - 1.24 mV, 0.18%
   * - router violations / DRC markers beyond the stock set
     - 0 / 0
   * - coverage, lines and branches
     - 100% / 100%

The mutation figure of this run is that of the bench at 848720e. Commit
f4c61cc adds the setup queue's level test to the ``backpressure`` run, and
the mutation check then caught 27 of 30 (bench run of f4c61cc); r06 judges
that bench whole.
