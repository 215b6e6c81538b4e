r43: releases 4.3 and 2.1, laid out from the mended reset logic
=================================================================

Commit 5447d8a mends two reset faults in both current releases:

- The APB side's refresh flag (``stale`` in ``rast_apb_regs``) was cleared
  when the refresh started and while the APB reset was asserted. A core reset
  released inside an APB reset, or an APB reset during the refresh's
  handshake, left the core without a set until a COMMIT write. The flag is
  now cleared only when the handshake ends.
- ``prim_ready``, ``tile_valid`` and ``apb_pready`` came from port registers
  that took their synchronous reset one edge after the synchronized reset
  rose (1 1 0 0 after the first four edges from the pin). Each port is now
  gated with its domain's synchronized reset (1 0 0 0).

Revision 2, until now a patch applied to a copy for the metal stage of
release 4.2, became the parameter ``REVISION`` (define ``RAST_REVISION``,
2 in the 16-sample level's design description). Both levels were laid out
anew from the sources, in a clean clone of 5447d8a with an empty build
folder, at six threads a level, side by side.

Tests before and after
----------------------

The three new tests of the bench, each on its own, on commit 76f3f7f's RTL
(16 samples with ``eco/10-commit-error.patch``) and on 5447d8a's, in
Verilator:

.. list-table::
   :header-rows: 1

   * - Test
     - 8 samples, old
     - 8 samples, new
     - 16 samples, old
     - 16 samples, new
   * - ``reset_release`` (seed 10)
     - FAIL
     - PASS
     - FAIL
     - PASS
   * - ``reset_refresh`` (seed 9)
     - FAIL
     - PASS
     - FAIL
     - PASS
   * - ``reset_ports`` (seeds 10, 12)
     - FAIL
     - PASS
     - FAIL
     - PASS

The failing lines on the old RTL::

    BENCH FAIL prim_ready low 200 clk cycles after both resets ended (rst_n released first, the other after 1 apb_clk edges and part of a cycle), with no COMMIT (test reset_release, cycle 2397, 2182000)
    BENCH FAIL prim_ready did not rise within 200 cycles of reset (test reset_refresh, cycle 1034, 942000)
    reset_ports: prim_ready reads 1100 after edges 1 to 4 from the fall of rst_n, 1000 expected
    reset_ports: tile_valid reads 1100 after edges 1 to 4 from the fall of rst_n, 1000 expected
    reset_ports: apb_pready reads 1100 after edges 1 to 4 from the fall of apb_rst_n, 1000 expected

Seeds 1 to 8 of each test fail on both old builds, and seeds 1 to 20 pass
on both new ones. On the old RTL ``reset_release`` fails only where
``rst_n`` is released first and ``apb_rst_n`` one to three edges later, and
``reset_refresh`` where the APB reset acts within five edges of the core's
release. After the mend an APB reset that falls 0 to 6 edges after the
release ends with the reset values (STATUS.applied 1), and one from 7 edges
on with the set fetched before it, as for an APB reset alone.

The commit run's end-of-stream rule
-----------------------------------

``+test=commit +seed=8`` at 16 samples failed a correct design::

    BENCH FAIL tile of no pending primitive (duplicated, reordered or invented): tag 1aa1c1 tile (17,11) mask 0100000000000000 (test commit, cycle 32596, 29662000)

Primitive 649 could use committed set 21, 22 or 23 and made no tile under
22. After 160 quiet cycles the bench closed it under set 22, and its tile
came 177 cycles after the last one. Sign-off's simulator fails seeds 8, 14
and 17 of that run this way, and the project's simulator, which draws
another stimulus from the same seed, fails others (13, 25, 35, 43, 52 and
53 at 8 samples). STATUS.idle does not serve as the end: on seed 13 it read
1 while the walker still rejected tiles of a 32 x 32-tile box, whose tile
came 520 cycles later. No fixed window can be derived either, since split
primitives that make no tile can hold the front end for thousands of
cycles. Where a pending primitive is still undecided, the bench now raises
CONTROL.drain and waits for STATUS.drained, which reads 1 only when the core
holds no work. Over seeds 1 to 60 at both sizes the old rule failed 9 and
7 seeds in sign-off's simulator, the new rule none. In the project's
simulator seed 29 at 8 samples still runs into the 200,000-cycle watchdog
(203,407 cycles, on the old and the new bench alike), so it is not in the
lists. The lists run seeds 7, 25, 52, 8 and 28 in one entry; with the old
rule that entry fails at both sizes.

Sign-off's lock, design, bench, coverage and mutants on the new bench (both
levels): 100% of lines and branches, 29 of 30 mutants (28 by the main bench
alone) and 20 of 20 in control. The survivor is the back-end stall
register's reset, as on every release since 4.0.

First layouts
-------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``rast16``, 5447d8a
     - release 4.1 (r39)
     - ``rast``, 5447d8a
     - release 2.0 (r22)
   * - Setup at SS
     - +26.0 ps
     - +24.6 ps
     - +26.3 ps
     - +26.3 ps
   * - Hold at FF
     - +6.8 ps
     - +6.8 ps
     - +3.2 ps
     - +3.9 ps
   * - Cell area
     - 10,505.5 um2
     - 10,379.3 um2
     - 9,953.4 um2
     - 9,780.2 um2
   * - Power / leakage
     - 33.95 / 1.300 mW
     - 33.98 / 1.281 mW
     - 31.71 / 1.279 mW
     - 31.45 / 1.281 mW

Every check of the layout passed at both levels. The bench checks failed
there because the clone's bench was still revision 1's, and ``rast`` missed
its cell-area goal (9,953.4 against 9,950 um2).

Release 2.0's commit 76f3f7f, synthesized and laid out again with the same
tools, gave r22's netlist digest and final DEF (e841e288...) byte for byte,
so the tools did not move. The difference lies in the recovery stage. On
release 2.0 its power step stood in the second round and took 167 um2 off.
On the new netlist the step was taken back in every round::

    [INFO RSZ-9930] The repair is taken back (WNS 14.097, TNS -20.5, area -2.6%): it saved no area, or it cost slack.
    [INFO RSZ-9930] The repair is taken back (WNS 18.396, TNS -12.0, area -2.0%): it saved no area, or it cost slack.

Against the release 2.0 layout, the design cells were 187.5 um2 larger
after resizing, and there were 699 fewer hold buffers.

Recovery of ``rast``
~~~~~~~~~~~~~~~~~~~~

Each variant was run from synthesis to GDS, judged in the recovery's log,
and then by sign-off's slack, power and size checks:

.. list-table::
   :header-rows: 1

   * - Variant
     - Power step
     - Cells (um2, recovery)
     - Result
   * - power step aimed at 25 ps, as on the 16-sample part
     - taken back in every round. The final setup repair then sized 2,456
       cells down and put 6,376 on another threshold voltage.
     - 15,064.3
     - 9,878.2 um2, but 17.5% SLVT, leakage 1.362 mW and power 31.85 mW,
       over both goals
   * - percent of paths 50 and 30
     - the same as 100 (the tool gives all spare slack above 0)
     - 15,139.4
     - no change
   * - margin below 0
     - taken back in every round
     - 15,139.6
     - no change
   * - early setup repairs at 22 ps in hand instead of 25
     - taken back in every round
     - 15,150.5
     - worse
   * - power step aimed at 32 ps
     - stands in round 3
     - 14,965.3
     -
   * - power step aimed at 35 ps
     - stands in round 2
     - 14,966.6
     - 9,780.6 um2, 5.88% SLVT, +25.9 ps setup at SS, +2.7 ps hold at FF,
       31.66 mW, leakage 1.275 mW

The level's flow settings take the 35 ps aim.

Spare groups of ``rast16``
~~~~~~~~~~~~~~~~~~~~~~~~~~

The spare groups stand FIXED before global placement, and the new netlist
placed the splitter elsewhere. On the first layout, with release 4.1's
table, the spare check failed its control distance::

    FAIL  distance_control             3664 cells, worst 40.47 um (u_front_end.u_splitter.product_high[33]$_DFF_P_) against 15 um, 1119 over
    ok    distance_other               63044 cells, worst 41.26 um (_071499_) against 42 um, 0 over

The splitter's 2,491 flops now spread over 83 x 86 um, up to the die's top
edge. The rounds below each made a table with ``make LEVEL=rast16
spare-table`` and ran the flow with it (worst distance and cells over, on
the final DEF):

.. list-table::
   :header-rows: 1

   * - Round
     - Table
     - Control cells (limit 15 um)
     - Other cells (limit 42 um)
   * - first layout
     - release 4.1's
     - 40.47 um, 1,119 over
     - 41.26 um, 0 over
   * - m1
     - release 4.1's groups moved on the first layout's final DEF
     - 29.51 um, 599 over (after the tree)
     - 42.63 um, 6 over
   * - m2
     - m1's groups moved on m1's final DEF
     - 30.48 um, 587 over (detailed placement)
     - 41.55 um, 0 over
   * - f1
     - derived anew from the first layout's final DEF, 1.5 um in hand
     - 18.71 um, 5 over (detailed placement)
     - 50.38 um, 825 over
   * - f2
     - f1's groups moved on f1's detailed placement
     - 18.77 um, 18 over
     - 46.63 um, 303 over
   * - f3
     - f2's groups moved on f2's detailed placement
     - 18.33 um, 11 over
     - 47.12 um, 357 over

A derivation anew with 4 um in hand had not placed its groups after 31
minutes, widening the other logic's distance step by step, and was stopped.

``scripts/spare_grid.py`` stopped its moves after 200 steps and, for a moved
table, kept the APB clock on the groups that had it, which failed once the
APB registers had moved ("fewer than 4 groups reach an APB register"). It
now takes up to 2,000 steps and chooses the APB groups again when the kept
ones no longer reach an APB register. The moves end in a local minimum
either way: each step that brings a far cell within reach puts others
beyond theirs.

Neither series meets both rules. A table that keeps 42 um for the other
logic leaves control cells 30 um away, and one that brings the control
logic within 19 um leaves other cells 47 um away. The control rule is the
one that a later metal change in the control logic needs, so the level
takes round f2's table: its layout has the lower cell area of f2 and f3
(15,503.0 against 15,759.1 um2 at the recovery) and fewer other cells
beyond 42 um, with the control cells within 3.8 um of the rule. Both items
stand in ``signoff/pending`` (``rast16_spare_distance_control``,
``rast16_spare_distance_other``).

Not done
--------

- No further spare rounds. The moves end in a local minimum, and a table
  derived anew keeps the same trade-off.
- The variants of the recovery were judged on sign-off's slack, power and
  size checks only. The release run (r44) runs every check on the chosen
  settings.
