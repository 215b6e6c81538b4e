r37: release 4.1 baseline, spare groups from release 4.0's placement
======================================================================

The first layout with spare cells. At commit 04f12e1 the flow of ``rast16``
places 40 groups FIXED at the end of the floorplan, from the table that
``scripts/spare_grid.py`` derived from release 4.0's final placement (r34c):
every control cell within 15 um of a group and the rest within 37 um. The
netlist is release 4.0's (r32), at six threads, whole flow to GDS.

Placement and global route
--------------------------

The floorplan check on the placed design::

    ok    utilization                  55.99% (cells 10208 + macros 5078 over core 27301 um2, taps 144 um2 aside; 54 +/- 2)
    ok    scan_lengths                 longest 765 against the best 765 for 11466 clk flops in 15 chains (spread 1), 443 apb_clk flops in 1 chains (spread 0), ...
    ok    full_scan                    11909 flops, 0 on no chain , 0 on two; 40 spare flops kept off the chains for metal changes, 0 on one

The 40 groups count 42.6 um2 in the check, and global placement kept 0.9
um2 more of sizing than in release 4.0, so 2 um2 of the room remain. The 16
chains keep release 4.0's lengths.

At global route, against release 4.0's own global route (the path report on
the estimated parasitics of each):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 4.0 (r34c)
     - r37
   * - worst setup at SS (ps), failing ends
     - -5.9, 6
     - -4.6, 1
   * - tile walker (ps)
     - +6.6
     - +37.0
   * - edge setup (ps)
     - +11.6
     - +24.7
   * - convert (ps)
     - +35.3
     - +21.6
   * - splitter (ps)
     - +42.4
     - +54.3
   * - coefficient broadcast into the coverage array (ps)
     - +40.2
     - +50.9
   * - global-route overflow (gcell edges)
     - 4
     - 3
   * - global-route wire length (um)
     - 609,494
     - 623,675

The congestion map (``r37-congestion.png``) shows release 4.0's picture: the
macros' pin rows and a spot in the front end at about 45% of the width.
Nothing in the groups' places stands out. The layout was therefore routed.

Sign-off
--------

``signoff run signoff/rast16.toml`` on the finished layout (30 min 31 s)::

    FAIL  goals        11 of 12 items passed, 0 s
            fail cell_area_um2: 10710 (at most 10650)
    FAIL  faults       10 of 11 items passed, 320 s
            fail scan_clock_cut: the command exited with 0 and did not print 'scan_shift: FAIL'
    SIGNOFF FAIL rast16 (not signed off): 26 passed; failed: goals, faults, record; not applicable: lock, frozen, antenna, rebuilt, levels

Every other check passed with the spares in place, the RTL comparison
(``rtl``), ``equiv``, ``structure``, ``constrained``, ``clocks``, ``lvs`` and
``drc`` included, at +24.6 ps of setup at SS, +6.5 ps of hold at FF and
34.29 mW. ``lock`` was not applicable because the build folder lay outside
the project's place. ``record`` failed on the cell area and the wire length,
which had moved.

Causes and fixes
----------------

- Cell area. The cells came to 10,709.8 um2 against release 4.0's 10,250.2.
  The spares are 44.3 um2 of it. The rest is sizing and hold buffers that
  the recovery stage did not give back (XOR2 +67 um2, OAI22 +67 um2 at the
  same count, XNOR2 +41 um2, HB3 hold buffers +38 um2). Its power recovery
  ended each round under the slack it started from and was taken back whole
  (r38 and r39 give the fix).
- The fault ``scan_clock_cut`` cut the clock of the first flop of the final
  netlist, which is now a spare, so the scan shift still passed. It now cuts
  the first design flop (commit 10067ef).
- The project's proof of the placed netlist ended without an answer, since
  the spare flops have no partner in the synthesized netlist. The proofs
  now take the spares out of the candidate after a filter has found them
  unread (``tools/``, commit 1077ffb).
- The spare check after the clock tree found 15 control cells up to
  17.95 um from a group, and a clock gate that the tree had moved 27 um.
  The groups were placed again in r38.
