r17: release 1.2 layout, one hold repair and the recovery stage
==============================================================

Release 1.2 lays revision 1 out from its RTL with the release flow, changed
in three places: the clock-tree stage repairs setup only, the stage after
global routing repairs hold once at ends that miss 14 ps (r16), and a
recovery stage on the routed database, ahead of fill, removes hold buffers,
sizes cells down and returns SLVT cells to LVT (``flow/recover.tcl``). The
runs below were made in ``build/`` of the working tree on commits 2213bc9 to
dc21da3, each through ``make gds`` on six flow threads unless noted, and
took 2.5 to 5 minutes each. The reference run was the release 1.0 flow
unchanged on the revision 1 RTL (commit 406e3b6).

Runs
----

- **Reference** (406e3b6, eight threads). Two hold repairs as in release
  1.0 (2,086 buffers after the tree, 1,564 after global route), 3,650 hold
  buffers in the final layout, 4.8% SLVT, router setup +18.0 ps. A trial of
  the removal on its routed database (outside the flow) took 1,713 buffers
  out at a 10 ps margin and needed 35 back.
- **r17a** (2213bc9 before the outline was frozen). The flow derived the
  outline from the revision 1 netlist, 203.796 x 137.430 um against release
  1.0's 203.526 x 137.160 um. The abstract check failed with 43 items (438
  of 556 ports moved). Nothing had written the frozen outline into the flow's
  settings at RTL freeze, because revision 0's netlist gave it by itself.
  ``DIE_AREA`` and ``CORE_AREA`` now stand in ``flow/config.mk``.
- **r17b** (2213bc9). With the outline of release 1.0, utilization 54.2% at
  the floorplan. One hold repair put in 2,581 buffers at global route.
  Routed setup was +14.5 ps in the router, and the recovery's sizing pass
  (the router's power recovery) was taken back in every round, because it
  left the worst path under the margin::

      [INFO RSZ-9930] The repair is taken back (WNS 13.553, TNS -5.8, area -2.0%): it saved no area, or it cost slack.

- **Setup margin trials.** Two copies of r17b with the setup repairs after
  the tree and at global route aiming at 25 ps and 40 ps. At 25 ps the
  routed setup was +83.1 ps with 12.4% SLVT, the sizing pass was accepted
  and cell area fell by 2%. At 40 ps the routed setup was +15.8 ps, since
  the repair's wider aim cost placement quality at global route (+11.3 ps
  there against +79.2 ps). We kept 25 ps (commit 7a4745e onward).
- **r17d** (61de00a). The same layout as the 25 ps trial up to routing,
  which shows that the flow repeats exactly at six threads. The recovery
  ran four rounds. Sign-off was run on it in full (37 min 19 s), before the
  crossings of the new synchronizers had been moved into the configuration
  and before the record was renewed. Every other check passed, goals
  included (9 of 9), and faults 9 of 9::

      FAIL  crossings    5 of 6 items passed, 135 s
      FAIL  record       18 of 20 items passed, 0 s
              fail cell_area_um2: 9633.2, recorded as 9858.5 (within 197)
              fail excepted_endpoints: 812, recorded as 804 (within 0.02)

  ``make report-figures`` on it found three of the own goals missed: 1,424
  functional hold buffers against 1,300, 193 on scan links against 150 and
  6.12% SLVT against 5.0%. Of the 1,424 functional buffers, 755 would have
  met hold at sign-off without their chain. The router's optimism against
  sign-off near the hold limit was at most +3.6 ps at FF and +4.2 ps at SS
  on this layout, against the +9.6 ps of release 1.1 that had set the
  recovery's margin of 10 ps.
- **r17e** (dc21da3). The recovery's hold margin is 5 ps, the largest
  optimism of r17d rounded up. Sign-off was run in full with ``--record``
  (41 min 29 s) and renewed ``runs/signoff.csv``. Every check passed but
  the faults check, whose new entry for the drain run on the final netlist
  matched its own message in make's echo of the recipe on the clean copy::

      ERROR faults       9 of 10 items passed, 498 s
              error drained_stuck: the command prints 'drain run FAIL' without the fault too

  The recipe is no longer echoed (``Makefile``, ``check-drained``), and the
  faults check alone then passed. The own goals on hold buffers and cell
  leakage are met. The SLVT share, 6.05% against 5.0%, is missed and stands
  in ``signoff/pending``. On this layout the router's optimism near the hold
  limit was at most +3.5 ps at FF and +5.5 ps at SS, where sign-off's worst
  hold is +19.9 ps.

Recovery stage of r17d and r17e
-------------------------------

The stage's own lines (``5_3_fillcell.log``), router figures on its
extraction::

    r17d  routed: worst setup 83.1 ps, worst hold 3.4 ps, SLVT 7904 of 63783 cells (12.39%), cell area 15155.8 um2
    r17d  routed: hold buffers on scan links 425, functional paths 1929, behind input ports 381
    r17d  round 1 removed 1029 hold buffers, swapped 3991 cells to LVT (1083 taken back), sizes changed 1
    r17d  recovered: worst setup 18.9 ps, worst hold 10.1 ps, SLVT 3794 of 62665 cells (6.05%), cell area 14819.3 um2
    r17d  recovered: hold buffers on scan links 193, functional paths 1047, behind input ports 377
    r17e  round 1 removed 1776 hold buffers, swapped 4028 cells to LVT (1151 taken back), sizes changed 1
    r17e  recovered: worst setup 20.0 ps, worst hold 5.1 ps, SLVT 3711 of 62034 cells (5.98%), cell area 14769.5 um2
    r17e  recovered: hold buffers on scan links 106, functional paths 514, behind input ports 366

The cell area here includes the macros and taps.

Before and after
----------------

Sign-off's figures and those of ``make report-figures`` on the same layout.
Release 1.1 and 1.0 are from r15 and r16.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (r08, r15)
     - Release 1.1 (r15, r16)
     - r17d
     - r17e
   * - hold buffers, functional (needed / not)
     - 3,260
     - 3,260 (939 / 2,321)
     - 1,424 (668 / 755)
     - 880 (657 / 223)
   * - hold buffers, scan links (needed / not)
     - 296
     - 299 (81 / 218)
     - 193 (41 / 152)
     - 106 (43 / 63)
   * - SLVT share of cells
     - 8.1%
     - 8.2%
     - 6.12%
     - 6.05%
   * - leakage at TT, cells LVT + SLVT / macros (mW)
     - 
     - 0.074 + 0.062 / 1.160
     - 0.072 + 0.036 / 1.160
     - 0.072 + 0.035 / 1.160
   * - power at TT (mW)
     - 30.18
     - 30.20
     - 30.17
     - 30.17
   * - power of hold buffers / repair buffers / logic (mW)
     - 
     - 0.076 / 0.196 / 0.947
     - 0.055 / 0.168 / 0.895
     - 0.052 / 0.167 / 0.893
   * - cell area, sign-off (um2)
     - 9,858.5
     - 9,876.0
     - 9,633.2
     - 9,583.4
   * - area of hold buffers / repair buffers / repair logic (um2)
     - 
     - 225.7 / 210.6 / 18.7
     - 113.3 / 178.9 / 99.9
     - 74.3 / 176.1 / 99.7
   * - setup at SS, func (ps)
     - +39.1
     - +39.1
     - +27.6
     - +25.3
   * - hold at FF, func and shift (ps)
     - +7.5
     - +7.5
     - +8.7
     - +3.8
   * - hold at SS (ps)
     - +23.5
     - +23.6
     - +26.1
     - +19.9
   * - clk insertion / skew at SS, own check (ps)
     - 274 / 63
     - 274 / 63
     - 275 / 60
     - 275 / 60
   * - DRC windows judged
     - 59 of 294
     - 59 of 294
     - 59 of 294
     - 59 of 294

Not checked
-----------

- The margin trials were judged by the router's figures alone, and only the
  chosen layout went through sign-off.
- The sizing pass is the router's own power recovery, which takes its whole
  result back when the worst path ends under the margin, so it acts only
  when the routed setup has room. The SLVT swaps are estimated by half a
  cell delay and taken back path by path.
- The global-route comparison of ``make report-figures`` reads the
  global-route database, which the recovery stage changes afterwards, so its
  differences on release 1.2 (up to +34 ps) compare two netlists and do not
  measure the router.
