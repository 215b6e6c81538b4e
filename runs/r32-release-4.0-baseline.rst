r32: release 4.0 baseline, release 3.0 timed at 0.909 ns
========================================================

Release 4.0 closes ``rast16`` at 1.1 GHz on release 3.0's outline. Before
its first layout run, release 3.0's final layout (the clean build of r31,
commit bb08ea0, final DEF sha256 38df4681...) was timed against the
constraints at 0.909 ns with sign-off's own extraction of that layout, and
its power was simulated at the new period. The netlist was then synthesized
at 0.909 ns and placed globally to read the floorplan check. At commit
e24512d (the lock with ``clk`` at 0.909 ns and the period set once for the
level):

- ``make LEVEL=rast16 report-paths FINAL_DEPS=`` pointed at the r31 layout
  and its sign-off extraction, 16 s on four threads.
- ``signoff run signoff/rast16.toml -D build=<the r31 build> --only
  parasitics,power``, with the workload at 0.909 ns (7 min 55 s).
- ``make LEVEL=rast16 synth`` and ``make LEVEL=rast16 check-floorplan``
  (floorplan and global placement of the new netlist, 29 s).

Synthesis at 0.909 ns
---------------------

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Registers
     - Cell area (um2)
     - SLVT cells
     - Estimate of the synthesis
   * - release 3.0 (1.0 ns)
     - 58,614
     - 11,909
     - 8,797.3
     - 6,243 (10.7%)
     - met by 1 ps
   * - release 4.0 (0.909 ns)
     - 60,828
     - 11,909
     - 8,997.0
     - 8,923 (14.7%)
     - met by 0 ps

The cells grow by 199.7 um2 (2.3%), against release 2.0's 144.0 um2 at
the same change. The macros' 4,961.1 um2 of Liberty area are left out of
both figures. The floorplan check reads the placed design::

    ok    utilization                  55.83% (cells 10164 + macros 5078 over core 27301 um2, taps 142 um2 aside; 54 +/- 2)
    ok    setup_queue_place            u_setup_queue.u_sram_high.u_macro west edge at 0.543 of the width; ...

Release 3.0 stands at 54.99% on the same check, so the growth takes 0.84
of the 1.01 points of room, and the netlist goes to layout as it is. By
area the flow would have put the setup queue's west edge at 114.1 um
instead of release 3.0's 112.0 um::

    Setup queue: west edge set to 112.050 um by the level (114.1 um by area)

so the level's settings now hold it at 112.050 um (``RAST_SETUP_QUEUE_X``),
where release 3.0 has both SRAMs.

Release 3.0 at 0.909 ns
-----------------------

The path report, func at SS::

    worst   max     -65.2
    failing whole design    1069    -34333.7        4231    1840    0       0

So release 3.0 misses 0.909 ns by 65.2 ps, its +25.8 ps less 91 ps, as the
plan expected. Hold at FF is release 3.0's (+6.0 ps). The failing classes:

.. list-table::
   :header-rows: 1

   * - Class
     - Worst (ps)
     - Failing ends
     - TNS (ps)
     - LVT / SLVT cells on them
     - Depth, wire share
   * - tile walker, register to register
     - -65.2
     - 141
     - -4,624.3
     - 525 / 334
     - 24, 1%
   * - reciprocal
     - -63.1
     - 18
     - -660.0
     - 88 / 23
     - 22, 0%
   * - splitter
     - -62.4
     - 92
     - -2,836.4
     - 376 / 148
     - 22, 0%
   * - projection
     - -61.2
     - 315
     - -9,727.3
     - 1,059 / 371
     - 21, 2%
   * - classify
     - -61.0
     - 73
     - -2,234.8
     - 281 / 235
     - 29, 1%
   * - edge setup
     - -60.9
     - 149
     - -2,686.6
     - 815 / 130
     - 24, 1%
   * - shared reciprocal into projection
     - -60.5
     - 122
     - -4,706.7
     - 527 / 151
     - 22, 1%
   * - coefficient broadcast into the coverage array
     - -58.2
     - 16
     - -552.5
     - 77 / 140
     - 27, 0%
   * - convert
     - -57.6
     - 60
     - -1,399.6
     - 225 / 119
     - 20, 1%
   * - whole design
     - -65.2
     - 1,069
     - -34,333.7
     - 4,231 / 1,840
     -

The tile walker's worst path runs from ``u_tile_walker.edges[0].value[34]``
into the broadcast copy ``u_tile_walker.copies[3].edges[0].value[28]``, and
the broadcast's from ``copies[0]`` into ``u_coverage.tile_wr_data[51]``.
The array's write valid (``u_coverage.tile_wr_valid``) keeps +420.1 ps.
Every failing path is 20 to 29 cells deep with at most 2% of its delay in
wires, and 70% of the cells on them are LVT, so cell delay limits every
class, as it did in release 2.0's baseline (r20). The fix is SLVT and
upsizing on these cones, which the flow's setup repair does once it aims
at 0.909 ns. Placement, macros, pins, the grid and the clock tree show no
limit in this report.

Of the classes that the plan expects to keep room, the stall copies keep
+23.8 ps (``u_stall.stall_fe[1]``, fan-out 4, 446 flops and 22 clock gates,
to ``u_front_end.u_reciprocal.fraction[15]`` through 19 cells), the
clock-gate enables +40.2 ps (to ``u_front_end.u_splitter.u_stack_gate``),
the shared reciprocal into the splitter +42.9 ps, setup queue control
+54.1 ps and the paths into the setup queue macros +73.5 ps (estimate).

Power at 1.1 GHz
----------------

Sign-off at TT with the workload at 0.909 ns::

    PASS  power        4 of 4 items passed, 472 s
    figures: power_mw=33.566

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 3.0 at 1.0 GHz (r31)
     - Release 3.0 at 1.1 GHz (r32)
   * - power
     - 33.44 mW
     - 33.57 mW
   * - macros
     - 24.29 mW
     - 24.25 mW
   * - standard cells (clock tree, registers, logic)
     - 9.15 mW
     - 9.32 mW
   * - leakage
     - 1.279 mW
     - 1.279 mW
   * - workload
     - 27,172.7 ns, 908.6 nJ
     - 28,407.4 ns, 953.5 nJ

The cells' power rises by 1.9%, not the 17% of release 2.0's baseline
(r20) from which the plan estimated 35.2 mW. The workload at 0.909 ns
takes 31,251 cycles against 27,173 at 1.0 ns, so the power is averaged
over more cycles than the clock alone explains. We did not trace where the
bench spends those cycles (it holds some waits in ns), so the plan's
estimate and this figure are both kept in the goals' reasons.

Goals
-----

Set from these figures before the first layout run (commit 7ec24b2), in
``signoff/rast16.toml`` and ``signoff/rast16.own_goals.tsv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Reason
   * - setup at SS, ``func``
     - +20 ps or more
     - the recovery's 20 ps in the router, as in release 3.0
   * - cell area
     - 10,650 um2 or less
     - 10,250.1 um2 (r31), 199.7 um2 of synthesis growth and about 150 um2
       for the repair of 65 ps
   * - power at TT, workload
     - 34.30 mW or less
     - 33.57 mW on release 3.0's layout at 0.909 ns, with about 8% on the
       cells' power for that repair
   * - leakage at TT
     - 1.33 mW or less
     - 1.279 mW, with room for more SLVT cells
   * - SLVT share (own)
     - 12% or less
     - 6.52% (r31) and release 2.0's 7.0% (r22), with synthesis at 14.7%
   * - hold buffers on functional paths / scan links (own)
     - 1,600 / 200 or less
     - 1,506 / 138 on release 3.0's final layout, 917 / 43 of them needed
   * - worst setup of the macro classes at SS (own)
     - +20 ps or more
     - the typical-only views and their 10% derate

Release 3.0's goals stay in its commit.
