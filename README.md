# Wilhelmite-RAST

Wilhelmite-RAST is the GPU's triangle rasterizer, closed as one flat ASAP7
hard macro (`rast`) at SS, 0.63 V, 100 C. It takes an ordered stream of FP32
clip-space triangles over a 320-bit valid/ready port, splits those that
cross the near plane or leave the guard band, projects and snaps them to
16.8 fixed point, sets up three edges a triangle and emits a 64-bit coverage
mask for each covered 8x8 tile, in primitive order, over a 112-bit
valid/ready port. Viewport, scissor, guard band and cull mode are set over
APB on a clock of its own. Two releases are current:

| Release | Level | Revision | Samples a cycle | `clk` | Outline | Spare cells |
|---|---|---|---|---|---|---|
| 4.3 | `rast16` | 2 | 16 (a tile every 4 cycles) | 1.1 GHz | 206.550 x 139.320 um | 40 groups |
| 2.1 | `rast` | 1 | 8 (a tile every 8 cycles) | 1.1 GHz | 203.526 x 137.160 um | none |

Each has nine SRAM macros, and the LEF macro and Liberty cell are named
`rast` in every release. Both are laid out from the main branch's sources,
in which the refresh after a core reset stays pending until its handshake
ends and `prim_ready`, `tile_valid` and `apb_pready` are low from the edge
at which the logic behind them takes its reset. Revision 2 (a write to
COMMIT into a drained block ends with `apb_pslverr`, INFO reads revision 2)
is the parameter `REVISION`, which the design description of `rast16` sets
through the define `RAST_REVISION`. Releases 4.2 (revision 2 made in metal
on release 4.1) and 2.0 have the old reset logic and are rebuilt from
commit 76f3f7f, with older releases as `doc/releases.rst` gives.

<img src="runs/r44-rast16-layout.png" width="60%">

Release 4.3, drawn from the final DEF of r44 by `make -f flow/flow.mk
picture FLOW_CONFIG=flow/rast16.mk FLOW_WORK=$PWD/build/rast16/flow`.

## Targets and results

The figures of releases 4.3 and 2.1 come from r44, a clean checkout of
their release commit 56de142 with an empty build folder, whose layouts
equal those of the runs in r43 that chose their settings. Each release is
at 0.909 ns and judged by its own limits (release 4.3: `rast16`'s, 16
samples, at most 4 cycles a tile, 3 a triangle, 42 cycles of latency, the
outline as a goal). Figures on paths through the SRAM macros, power and IR
drop rest on typical-only views and the stated macro power, and are
estimates. Every run is recorded in `runs/`. The release history, the
figures of older releases and how to rebuild each release are in
`doc/releases.rst`.

| Target | Required | Release 4.3, `rast16`, revision 2, 16 samples, 1.1 GHz (r44) | Release 2.1, `rast`, 8 samples, 1.1 GHz (r44) |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack 0 or more at 0.909 ns; goal +20 ps (4.3), +10 ps (2.1) | +27.2 ps | +25.9 ps |
| Setup of the paths into and out of the SRAM macros | own goal +20 ps (typical-only views) | +188.3 ps or more (path report) | +185.9 ps or more (path report) |
| Hold at FF, 8 ps uncertainty, both modes | slack 0 or more | +5.2 ps (+18.1 ps at SS) | +2.7 ps (+18.2 ps at SS) |
| Insertion delay, `clk`, every sink with the macro clock pins | 350 ps or less | 275 ps (SS), 159 ps (FF), own check | 279 ps (SS), 166 ps (FF), own check |
| Skew, `clk`, every sink with the macro clock pins | 80 ps or less | 65 ps (SS), 39 ps (FF), own check | 66 ps (SS), 44 ps (FF), own check |
| Clock latency / skew as sign-off reads them (registers) |  | 251 / 28 ps (SS) | 264 / 24 ps (SS) |
| Port budgets | 450 / 500 ps, APB 4 ns | met | met |
| Starting utilization | 54% | 54.76% at the floorplan check | 54.60% at the floorplan check |
| Outline and pins | fixed at RTL freeze: 28,760 to 28,790 um2 (16 samples, locked goal), 27,900 to 27,930 um2 (8 samples) | 206.550 x 139.320 um, 28,776.5 um2; ports, pins and order equal release 3.0's (own check), macros at release 4.0's places | 203.526 x 137.160 um, 27,915.6 um2; ports, pins and order equal release 1.0's (own check) |
| Spare cells | a complete group within 15 um of every control cell and within 42 um of every other cell (4.1, 4.3) | 40 groups, 480 cells; 18 control cells up to 18.77 um and 303 other cells up to 46.63 um from a group on the final DEF (spare check, listed misses, r43) | none |
| SLVT share | 32% of cells or less; own goal 12% (4.3), 20% (2.1) | 8.3% | 6.0% |
| Hold buffers, functional / scan links | own goals 1,600 / 200 (4.3), 1,300 / 150 (2.1) | 1,339 / 110 | 596 / 94 |
| Cell area | goal 10,650 um2 (4.3), 9,950 um2 (2.1) | 10,312.1 um2 | 9,780.6 um2 |
| Power, workload activity at TT | goal 34.30 mW (4.3), 31.80 mW (2.1) | 33.84 mW over a workload of 31,251 cycles, 24.25 mW in the macros | 31.66 mW over a workload of 40,218 cycles, 24.0 mW in the macros |
| Leakage at TT | goal 1.33 mW (4.3), 1.35 mW (2.1) | 1.292 mW | 1.275 mW |
| Static IR drop | 2.5% per rail | 0.44%, 3.11 mV | 0.24%, 1.69 mV |
| Latency, unsplit triangle | 42 cycles or less | 29 (26.4 ns) | 33 (30.0 ns) |
| Tile rate | 64 / samples: 4 cycles per tile at 16, 8 at 8 | 4.000 | 8.000 |
| Setup rate | 3 cycles per triangle | 3.000 | 3.000 |
| DRC, LVS | clean | 0 markers beyond the stock set in sign-off's default draw, LVS clean | 0 markers beyond the stock set in sign-off's default draw, LVS clean |
| Scan shift, 16 chains | no break, lengths within one flop per clock | 11,909 flops, 764 or 765 a `clk` chain, 443 in the APB chain, 0 mismatches; the 40 spare flops on no chain | 11,430 flops, 732 or 733 a `clk` chain, 443 in the APB chain, 0 mismatches |
| Four-state check, RTL and final netlist | no control output unknown after reset | none unknown | none unknown |
| Hand-off netlist | proved equal to the RTL | sign-off's equiv and rtl checks, and the own proofs EQUIVALENT | sign-off's equiv and rtl checks, and the own proofs EQUIVALENT |
| Drained check on the final netlist | no drained while a tile is outstanding | passes (own check, revision 2 bench) | passes (own check) |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 100% |
| Mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 (28 of 30 by the main bench alone) | 29 of 30 / 20 of 20 (28 of 30 by the main bench alone) |
| Resets | the core fetches its set after any order of release; no transfer at an edge that resets the logic behind a port | `reset_release`, `reset_refresh` and `reset_ports` pass, and fail on the old reset logic (r43) | the same (r43) |
| COMMIT into a drained block | ends with an error within two `apb_clk` cycles, nothing changed (revision 2) | the bench's drain run: `clk` running and stopped, after an APB reset, both resets and a CONTROL write of 0 | revision 1: the write waits for the core |
| Hand-off views | built and checked | built and checked from a clean checkout (r44), the 40 spare flops listed outside the chains | built and checked from a clean checkout (r44) |

Releases 4.3 and 2.1 keep the goals and own goals of releases 4.1 and 2.0.
Their power workloads are the bench's workload run at 0.909 ns, 35 and 45
cycles longer than those of releases 4.2 and 2.0.

## Closed and open

Only `SIGNOFF PASS` from `make signoff` on a clean checkout of a release's
commit, with every own check and proof passing, signs the release off.

A clean checkout of release commit 56de142 through `make LEVEL=rast16
signoff` and `make signoff`, side by side with an empty build folder, gave `SIGNOFF PASS`
for release 2.1 (30 passed) with every own check, both proofs and every
own goal, in 104 min 40 s. Release 4.3 passed every sign-off check but
record, since `runs/signoff.csv` still held release 4.2's figures (29
passed), and every own check, both proofs and every own goal, in 109 min
18 s. `signoff run --record` on the same build then gave `SIGNOFF PASS` on both levels (29 passed each, the record item writing its 18 figures in place of comparing them, 68 and 69 min)
and renewed `runs/signoff.csv` (run r44). The final DEFs equal those of
the r43 runs that chose the settings. Both levels' views were built from
the same build and passed their check. CI (`.ci/run` with an empty HOME)
passed on a fresh clone of commit 1e6d54b in 21 min 16 s, beside the
release run.

Release 4.3 misses the spare distances: its placement spreads the splitter
and the configuration registers farther than 40 groups reach, so 18
control cells lie up to 18.77 um from a complete group against 15 um, and
303 other cells up to 46.63 um against 42 um. The spare check prints both
items as failed, and they stand in `signoff/pending` as
`rast16_spare_distance_control` and `rast16_spare_distance_other` (r43). By
the project's rule release 4.3 is therefore not signed off. Release 2.1 is
signed off and has nothing in `signoff/pending`.

The reset repair changes `rtl/rast.v` and `rtl/rast_apb_regs.v`. The lock
no longer holds those, `rtl/rast_input_queue.v`, `rtl/rast_output_queue.v`,
`rtl/rast_reset_sync.v` or `tb/rast_tb.sv`.
Releases 4.2 and 2.0 were signed off (r42, r22) and are rebuilt from a
clean clone of commit 76f3f7f beside the lock, where `make LEVEL=rast16
signoff` rebuilds release 4.1 and then release 4.2's metal stage. That
commit was not rebuilt in r44, but commit 76f3f7f's 8-sample level gave
release 2.0's netlist digest and final DEF (e841e288...) again in r43. The
metal stage's makefile, patches, scripts, tests and configuration stay in
`eco/`, `flow/`, `scripts/`, `tests/eco/` and `signoff/rast16_eco.toml`,
outside the build and CI.

Open, each written down in its record:

- Release 4.3's spare distances, above.
- The locked bench once drew another power workload at each core period,
  so the power figures of the 1.0 GHz and 1.1 GHz grades of `rast16`
  cannot be compared (r36). This stands in `signoff/pending` as
  `rast16_workload_cycles`. The bench is no longer locked, and the row
  was not revisited.
- The bench checks `reset_refresh` in a window of 4 to about 15
  `apb_clk` edges after the core release only by STATUS.applied agreeing
  with the tiles, since the pins cannot tell on which side of the
  refresh's end the APB reset fell. The old RTL kept the fetched set
  there too, so those cases alone would not have failed it (r43).
- `reset_release` fails the old RTL only where `rst_n` is released first
  and `apb_rst_n` one to three edges later, and `reset_ports` counts
  edges from rising edges, with the pin falling 0.4 of a cycle after
  one.
- In the project's simulator seed 29 of the commit run at 8 samples runs
  into the bench's 200,000-cycle watchdog (203,407 cycles needed) on the
  old and the new bench alike, and is not in the lists. Seeds in a run's
  list draw another stimulus than the same seed run alone.
- One of sign-off's 30 mutants survives the main bench and is caught only
  by the second bench's gate checks (the clock gate's `scan_en`), and one
  survives both (the reset of the back-end stall register, as on every
  release since 4.0). The survivor is equivalent at every port, register
  and gated clock, and the specification's verification section gives the
  tests tried.
- The revision 2 bench accepts either answer to a COMMIT write where the
  pins cannot tell whether the core has drained.
- The metal stage's own checks (its pre-check faults, its bench on the
  patched copy and the 24 mutants of revision 2's patched terms) no longer
  run in CI, and the mutants were not moved to the new sources.
- INFO does not tell releases 4.3 and 2.1 from 4.2 and 2.0, since the
  reset repair adds no register and keeps the revision.
- The views are built by make and not committed, and no git tag marks a
  release. The README and the release history name each release's commit.
- The spare groups reach the other logic within 42 um at best, not the
  25 um planned, because the room under the utilization bar holds 40
  groups (r38). Sign-off judged the layout with its spares and needed no
  entry for them; the rules of the groups are judged by the spare check
  alone.
- The path report times with the router's timer, which reads the worst
  ends up to 23 ps worse than sign-off on release 2.0 (r21) and the
  output port rows of `rast16` 8 to 32 ps low (r26).
- Sign-off's comparison of the 16-sample netlist with the RTL settles
  some of its compare points (the coverage array's partial sums) by
  random runs, not by proof: 985 of 37,443 on release 4.3 (r44), as on
  the earlier 16-sample releases. The own proofs end EQUIVALENT.
- Sign-off's gate simulation runs the main bench only, so the drained
  check of the second bench runs on the final netlist in `make
  check-drained`.
- DRC judges a sample of the die's 294 windows: the default draw only in
  r44. Markers in rules that stock blocks also break are not judged.
- LVS traces metal and vias to the cell pins only, as the kit has no LVS
  deck.
- Timing through the SRAM macros rests on typical-only views with a 10%
  derate, and power and IR drop on the macros' stated power. The static
  drop is fed over every M9 pin shape, as no bump map is given.
- The netlist four-state check runs without delays and watches only the
  four control outputs.
- The timing models drop the `-to` and `-through` exceptions. The
  integration notes say how to time the block instead.

RTL freeze holds from commit f5b1584. Since then the RTL changed for
revision 1 (r13), the derivative's define (r23) and the reset repair with
revision 2 as a parameter (r43, commit 5447d8a). Both SDCs are unchanged
since commit 01b8075 and stand in the lock.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model and the macros' behavioural models |
| `tb/` | the self-checking testbench |
| `constraints/` | the SDC of each mode (`func`, `shift`) |
| `design.json`, `designs/` | the design description of each level (`rast`, `rast16`) |
| `flow/` | floorplan, power grid, scan, clock tree and routing scripts, and each level's flow settings |
| `tools/` | the make include and scripts that name the tools, with their versions |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review, releases |
| `runs/` | the table of layout runs and a record of each run that decided something |

## Building

The project needs the installed sign-off command `signoff`,
OpenROAD-flow-scripts with the ASAP7 platform, Verilator, and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, which
also says which tool runs each step.

    make synth           # synthesis
    make gds             # floorplan to GDS, each stage restarting from the last saved one
    make views           # hand-off views in build/views (GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains) from the flow's final database, then their check
    make report-paths    # worst slack by path class and the cell inventory of the final layout, in build/paths
    make report-figures  # power, leakage and area by kind of cell, hold buffers by need and the router's slack against sign-off's, in build/figures/figures.tsv (after a sign-off run)
    make checks          # the own checks of the final layout, the drain run on its netlist included
    make check-period    # the level's core period in every place that states it
    make signoff         # GDS from a clean checkout, the sign-off command, every own check and the proofs
    make ci              # the test command that CI runs (.ci/run)
    make LEVEL=rast16 signoff   # the same for the 16-sample level (release 4.3) in build/rast16
    make LEVEL=rast16 views     # release 4.3's hand-off views in build/rast16/views, then their check
    make LEVEL=rast16 check-spares   # the spare check after the clock tree and on the final DEF, with a map of the groups
    make -j 4 LEVEL=rast16 drc-windows   # sign-off's DRC for seeds 1 to 8 (DRC_SEEDS) after make signoff, and the windows judged over all draws, in build/rast16/drc, windows over macros marked

`make ci` runs, for each level (`rast` and `rast16`, side by side),
`make check-period`, `signoff run --only lock,design,bench,coverage,mutants`
on its configuration, the four-state check of the RTL, synthesis and the
layout through global placement, the equivalence proofs, `signoff run
--early` on the placed design and the floorplan check, and for `rast` the
comparison of the synthesized netlist with release 2.1's
(`make check-netlist`). For `rast16` it adds the spare check on the
placement and its faults.

Release 4.2's metal stage (`make LEVEL=rast16 eco`, `eco-signoff`,
`eco-views` and the rest) is included by the Makefile at commit 76f3f7f
only, whose sources are release 4.1's.

After the sign-off command, `make signoff` runs the own checks and proves the
final netlist equal to the synthesized one (`make equiv-final`) and the
synthesized one equal to the RTL (`make equiv`). Among the own checks,
`make check-x-netlist` runs the four-state simulation of `make check-x` on
the final netlist with the kit's cell models, and `make check-drained` runs
the second bench's drain run there. Last, `make report-figures` reads the
sign-off run's power table and endpoint slacks, and `make check-own-goals`
holds its figures to the level's own goals (`signoff/rast.own_goals.tsv`,
`signoff/rast16.own_goals.tsv`).
