r27: rast16 on its frozen outline, baseline
===========================================

At commit 4b1fd6f, which freezes the outline of r24 in ``flow/rast16.mk``
(die 206.550 x 139.320 um, 28,776.5 um2; core 202.230 x 135.000 um,
27,301.1 um2), on a new machine with an empty build folder:

- ``make LEVEL=rast16 signoff``: synthesis, the flow at six threads to GDS
  (about 3 min), the whole ``signoff run signoff/rast16.toml`` and every own
  check (37 min in all).
- Beside it, ``make gds BUILD=build/rast-check``: release 2.0 from scratch
  after the shared changes of r24 to r26 (T2).

Results
-------

The final DEF of ``rast16`` has sha256 e27f6954..., the same as the first
full pass's (r25) on the derived outline, so freezing the outline did not
move the layout. Sign-off::

    figures: ... synth_cells=58605 die_area_um2=28777 core_area_um2=27301 cell_area_um2=10212 ... power_mw=33.413 period_ns=1 setup_slack_ns=0.025874 hold_slack_ns=0.00269 ...
    SIGNOFF FAIL rast16 (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels

The one failure is the record, which had no row for ``rast16``. Every own
check passed: the four-state checks on RTL and final netlist, the design
targets, clock metrics at both corners (``clk`` 266.5 ps of insertion and
65.7 ps of skew at SS with the macro clock pins), the abstract against the
table of r25, the scan shift through 16 chains (765 or 764 flops a ``clk``
chain, 443 in the APB chain, 11,909 flops, no mismatch), the drain run on
the final netlist and both proofs (EQUIVALENT). ``make report-figures`` ran;
``make check-own-goals`` failed, as there was no own-goals file yet.

Release 2.0 at this commit: the synthesized netlist equals r22's by
``scripts/netlist_digest.py`` (PASS), and the final DEF has r22's sha256,
e841e288....

Baseline
--------

Every class meets setup at SS with 25.8 ps or more; the tightest are the
tile walker (+25.8 ps), the reciprocal (+28.1 ps) and the splitter
(+28.7 ps), all register to register, and the coefficient broadcast into
the coverage array keeps +31.7 ps. The macro classes keep +118.9 ps or
more. No endpoint fails in either mode. The figures of this pass stand as
the middle column of the table in r29, beside release 1.2 and the closure.

Goals
-----

Set from this baseline before the closure run (commit 0406490), with their
reasons in ``signoff/rast16.toml`` and ``signoff/rast16.own_goals.tsv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Baseline (r27)
   * - cell area
     - 10,400 um2 or less
     - 10,212.2 um2
   * - power at TT, workload
     - 33.80 mW or less
     - 33.413 mW
   * - leakage at TT
     - 1.32 mW or less
     - 1.278 mW
   * - setup at SS, ``func``
     - +20 ps or more
     - +25.9 ps
   * - SLVT share (own)
     - 10% or less
     - 6.44%
   * - hold buffers, functional / scan links (own)
     - 1,600 / 200 or less
     - 1,036 / 136
   * - worst setup of the macro classes at SS (own)
     - +20 ps or more
     - +118.9 ps

The layout picture is ``runs/r27-rast16-layout.png``.
