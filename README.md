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
| 4.2 | `rast16` | 2 | 16 (a tile every 4 cycles) | 1.1 GHz | 206.550 x 139.320 um | 40 groups, 11 gates used |
| 2.0 | `rast` | 1 | 8 (a tile every 8 cycles) | 1.1 GHz | 203.526 x 137.160 um | none |

Each has nine SRAM macros, and the LEF macro and Liberty cell are named
`rast` in every release. Release 4.2 is revision 2, made on release 4.1's
routed layout in metal only with 11 of its spare gates: a write to COMMIT
into a drained block ends with `apb_pslverr` instead of holding the APB bus,
and INFO reads revision 2. Revision 2 is a patch set in `eco/`, applied by
make to a copy of the sources, so the main branch keeps revision 1's sources
and rebuilds release 4.1 (release 4.0 with 40 spare groups) byte for byte
before the metal stage. Release 2.0 is revision 1. Releases 4.1, 4.0, 3.0
and 1.2 are older releases (`doc/releases.rst`).

<img src="runs/r39-rast16-layout.png" width="60%">

Release 4.1, whose cells and places release 4.2 keeps, drawn from the final
DEF of r39 by `make -f flow/flow.mk picture FLOW_CONFIG=flow/rast16.mk
FLOW_WORK=build/rast16/flow`. The APB area of release 4.2, with the used
spares and their new wiring, is in `runs/r41-release-4.2-apb-area.png`.

## Targets and results

Release 4.2's figures come from its metal run r41 and the clean checkout
of its release commit (r42), which rebuilt release 4.1's final DEF of r39
byte for byte and the same release 4.2 layout. Release 2.0's come from
r22, a clean checkout of commit b47b6c0. Each is at 0.909 ns and judged by
its own limits (release 4.2: `rast16`'s, 16 samples, at most 4 cycles a
tile, 3 a triangle, 42 cycles of latency, the outline as a goal).
Figures on paths through the SRAM macros, power and IR drop rest on
typical-only views and the stated macro power, and are estimates. Every run
is recorded in `runs/`. The release history, the figures of older releases
and how to rebuild each release are in `doc/releases.rst`.

| Target | Required | Release 4.2, `rast16`, revision 2, 16 samples, 1.1 GHz (r41, r42) | Release 2.0, 8 samples, 1.1 GHz (r22) |
| --- | --- | --- | --- |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack 0 or more at 0.909 ns; goal +20 ps (4.1), +10 ps (2.0) | +24.6 ps at 0.909 ns | +26.3 ps at 0.909 ns |
| Setup of the paths into and out of the SRAM macros | own goal +20 ps (typical-only views) | +148.7 ps or more (path report) | +107.6 ps or more (path report) |
| Hold at FF, 8 ps uncertainty, both modes | slack 0 or more | +6.8 ps (+21.4 ps at SS) | +3.9 ps (+12.8 ps at SS) |
| Insertion delay, `clk`, every sink with the macro clock pins | 350 ps or less | 281 ps (SS), 165 ps (FF), own check | 271 ps (SS), 161 ps (FF), own check |
| Skew, `clk`, every sink with the macro clock pins | 80 ps or less | 64 ps (SS), 40 ps (FF), own check | 62 ps (SS), 41 ps (FF), own check |
| Clock latency / skew as sign-off reads them (registers) |  | 256 / 34 ps (SS) | 244 / 38 ps (SS) |
| Port budgets | 450 / 500 ps, APB 4 ns | met | met |
| Starting utilization | 54% | 54.9% at the floorplan, 55.98% placed with the spare cells (floorplan check) | 54.7% at the floorplan |
| Outline and pins | fixed at RTL freeze: 28,760 to 28,790 um2 (16 samples, locked goal), 27,900 to 27,930 um2 (8 samples) | 206.550 x 139.320 um, 28,776.5 um2; ports, pins and order equal release 3.0's (own check), macros at release 4.0's places | 203.526 x 137.160 um, 27,915.6 um2; ports, pins and order equal release 1.0's (own check) |
| Metal-only change | no cell added, removed, resized or moved; no net routed again beyond the patch; layers above M5 kept (4.2) | 0 cells changed, 23 nets routed again on M2 to M5, M6 and above and every base layer unchanged (sign-off's frozen check, r41) | none |
| Spare cells | a complete group within 15 um of every control cell and within 42 um of every other cell (4.1) | 11 of 480 used, 37 complete groups left; other cells within 41.12 um, but 321 control cells up to 25.62 um from a complete group (spare check, listed miss, r41) | none |
| SLVT share | 32% of cells or less; own goal 12% (4.1), 20% (2.0) | 6.29% | 7.0% |
| Hold buffers, functional / scan links | own goals 1,600 / 200 (4.1), 1,300 / 150 (2.0) | 1,102 / 125 (659 / 30 needed at sign-off without margin) | 1,283 / 111 (792 / 50 needed at sign-off without margin) |
| Cell area | goal 10,650 um2 (4.1), 9,950 um2 (2.0) | 10,379.3 um2, 44.3 um2 of it spare cells | 9,780.2 um2 |
| Power, workload activity at TT | goal 34.30 mW (4.1), 31.80 mW (2.0) | 33.98 mW over a workload of 31,216 cycles, 24.25 mW in the macros | 31.45 mW over a workload of 40,173 cycles, 24.0 mW in the macros |
| Leakage at TT | goal 1.33 mW (4.1), 1.35 mW (2.0) | 1.281 mW (cells 0.121, macros 1.160) | 1.281 mW (cells 0.121, macros 1.160) |
| Static IR drop | 2.5% per rail | 0.47%, 3.28 mV | 0.35%, 2.47 mV |
| Latency, unsplit triangle | 42 cycles or less | 29 (26.4 ns) | 33 (30.0 ns) |
| Tile rate | 64 / samples: 4 cycles per tile at 16, 8 at 8 | 4.000 | 8.000 |
| Setup rate | 3 cycles per triangle | 3.000 | 3.000 |
| DRC, LVS | clean | 0 markers beyond the stock set in 249 of 294 windows over the default draw and seeds 1 to 24, every window over the patched APB area among them (r41 build, the stream of r42), LVS clean | 0 markers beyond the stock set in 210 of 294 windows over the default draw and seeds 1 to 8 (r22), LVS clean |
| Scan shift, 16 chains | no break, lengths within one flop per clock | 11,909 flops, 764 or 765 a `clk` chain, 443 in the APB chain, 0 mismatches; the 40 spare flops on no chain | 11,430 flops, 732 or 733 a `clk` chain, 443 in the APB chain, 0 mismatches |
| Four-state check, RTL and final netlist | no control output unknown after reset | none unknown | none unknown |
| Hand-off netlist | proved equal to the RTL | sign-off's proof against revision 2's RTL (986 of 37,443 points by random cycles); sign-off's equiv against release 4.1's netlist with the patch table, which the own proof shows equal to the resynthesis of revision 2 (r41) | sign-off's proof and the own proofs pass |
| Drained check on the final netlist | no drained while a tile is outstanding | passes (own check) | passes (own check) |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 100% |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 by the testbench (29 with the second bench); 24 of 24 mutants of revision 2's new terms (own check) | 28 of 30 / 20 of 20 by the testbench (29 with the second bench) |
| COMMIT into a drained block | ends with an error within two `apb_clk` cycles, nothing changed (4.2) | the bench's drain run: `clk` running and stopped, after an APB reset, both resets and a CONTROL write of 0; on release 4.1's RTL the same run stops on the hang (r41) | revision 1: the write waits for the core |
| New flops on ungated leaves | no clock gate on the path | 7 of 7 | 7 of 7 |
| Hand-off views | built and checked | built and checked from a clean checkout (r42): release 4.1's pins and arcs, the APB input setup arc 23 ps longer at SS | built and checked from a clean checkout (r22) |

Release 4.2 keeps release 4.1's goals and own goals, and its figures equal
release 4.1's (r39) but where the table says otherwise. Release 4.1 keeps
release 4.0's goals and own goals, which were set from
its baseline at 0.909 ns (r32) before its first closure run. The power
workload of both 16-sample releases at 0.909 ns is the same draw (31,216
cycles, 5,513 tiles, r36 and r39). Release 2.0's length is that of its sign-off in
r31, whose figures equal r22's.

## Closed and open

Only `SIGNOFF PASS` from `make signoff` on a clean checkout of a release's
commit, with every own check and proof passing, signs the release off.

Release 4.2 is revision 2 on release 4.1's layout, in metal only. A
clean checkout of its release commit 5a4f3a4 through `make LEVEL=rast16
signoff` rebuilt release 4.1, signed it off as before and gave r39's final
DEF byte for byte, then ran the metal stage and signed off the ECO's own
configuration `signoff/rast16_eco.toml`: `SIGNOFF PASS` (31 passed, lock,
frozen and record included) with every own check, the three proofs and
every own goal, in 74 min 18 s for both releases (run r42). The
ECO's goals hold (no cell added, removed, resized or moved, 23 nets routed
again, as the patch table changes), and so do every target and goal of
release 4.1. The pre-check found the resynthesis of revision 2
restructured outside the APB registers, so sign-off's equivalence check
compares the final netlist with release 4.1's netlist with the patch table
applied, which the own proof shows equal to the resynthesis, and sign-off's
rtl check ties the final netlist to revision 2's RTL (r41). On the same
build `signoff run --release` gave `SIGNOFF PASS` on both configurations,
`make LEVEL=rast16 eco-views` built release 4.2's views, which passed their
check, and release 2.0's synthesized netlist passed its digest check with
r22's final DEF. CI (`.ci/run` with an empty HOME) passed on a fresh clone
of 5a4f3a4 in 11 min 10 s, both levels with the ECO's checks.

Release 4.1 stays the base that the main branch rebuilds (commit 6db590c,
r40, and again in r42). The rows in `signoff/pending` are the project's
own: `rast16_workload_cycles` and `rast16_eco_spare_distance_control`
below.

Release 4.0 is signed off (r35) and is rebuilt from a clean clone of
commit 1e521f1 beside the lock (see `doc/releases.rst`). The lock holds
`rast16` at 0.909 ns from commit e24512d on, and `make check-period` in CI
holds the level's period in every place that states it.

Release 2.0 closed revision 1 at 0.909 ns with the abstract of release 1.0
and every goal and own goal. Nothing of it stands in `signoff/pending`.
Release 1.1 is not signed off, and release 1.2 misses its own SLVT goal (see
`doc/releases.rst`).

Open, each written down in its record:

- Release 4.2 used 11 gates of spare groups 14, 08 and 12. Judged on the
  complete groups left, 321 control cells now lie up to 25.62 um from one,
  against 15 um, because each group within reach of the APB registers was
  the only one for some cell. The spare check prints the item as failed,
  and it stands in `signoff/pending` as `rast16_eco_spare_distance_control`
  (r41). The partly used groups keep 69 gates within 15 um of the APB
  registers.
- The path report's hold on the tile outputs reads 13.6 ps less on release
  4.2 than on release 4.1 at the same endpoint. Its session picks the
  port constraints' reference register nearest the mean clock arrival, and
  picked one on another branch of the tree, with less reconvergence
  pessimism removed. Sign-off's output hold is +46.4 ps on both (r41).
- The revision 2 bench accepts either answer to a COMMIT write where the
  pins cannot tell whether the core has drained (4 of 75 commits in the
  drain run, all taken). `+test=commit +seed=8`, which is not in the run
  list, fails in Verilator on releases 4.1 and 4.2 alike and passes in the
  simulator. It was not looked into (r41).
- The views are built by make and not committed, and no git tag marks a
  release. The README and the release history name each release's commit.
- The locked bench draws another power workload at each core period, so
  the power figures of the 1.0 GHz and 1.1 GHz grades of `rast16` cannot
  be compared (r36). This stands in `signoff/pending` as
  `rast16_workload_cycles`. Releases 4.0 and 4.1 run the same draw.
- The static drop of the 16-sample part at 1.1 GHz peaks at the tile
  walker's step-gate clock buffers on a rail stub east of the output queue
  (r36), 0.47% in r39. The placement was not changed for it.
- The spare groups reach every control cell within 15 um, but the other
  logic within 42 um, not the 25 um planned, because the room under the
  utilization bar holds 40 groups (r38).
- Sign-off judged the layout with its spares and needed no entry for them,
  but the rules of the groups themselves (ties, open outputs, clocks,
  chains and distances) are judged by the spare check alone, on the flow's
  own databases after the clock tree and on the final DEF.
- On release 2.0 the hold margin at global route stays at 14 ps, under the
  15.7 ps of optimism that r21 measured at the worst near end, and the
  recovery's 5 ps margin is under the router's 8.1 ps at its worst near
  end. A run with 16 ps gave more area for the same hold. Sign-off's hold
  check passed at every corner in both modes.
- The path report times with the router's timer, which reads the worst ends
  up to 23 ps worse than sign-off on release 2.0 (r21) and the output port
  rows of `rast16` 8 to 32 ps low (r26).
- Sign-off's comparison of the 16-sample netlist with the RTL settles 984 of
  37,443 compare points (the coverage array's partial sums) by random runs,
  not by proof, on release 4.0 (r34c, r35) and 986 on releases 4.1 (r39)
  and 4.2 (r41, r42), as
  it settled 983 on release 3.0 (r30, r31). The own proofs end EQUIVALENT.
- Two of sign-off's 30 mutants survive the main testbench alone, and one of
  them the second bench's gate checks too (the reset of the back-end stall
  register, on releases 4.0 and 4.1 as before). It is equivalent at every
  port, register and gated clock, and the specification's verification
  section gives the tests tried.
- Sign-off's gate simulation runs the main bench only, so the drained check
  of the second bench runs on the final netlist in `make check-drained`.
- DRC judges a sample of the die's 294 windows (249 on release 4.2 over
  25 draws, 37 of the 45 left over macros, r42; 228 on release 4.1 in
  r40; 210 on release 2.0
  over nine draws). Markers in rules that stock blocks also break are not judged.
- LVS traces metal and vias to the cell pins only, as the kit has no LVS
  deck.
- Timing through the SRAM macros rests on typical-only views with a 10%
  derate, and power and IR drop on the macros' stated power. The static drop
  is fed over every M9 pin shape, as no bump map is given.
- The netlist four-state check runs without delays and watches only the
  four control outputs.
- The timing models drop the `-to` and `-through` exceptions. The
  integration notes say how to time the block instead.

RTL freeze holds from commit f5b1584. The RTL and both SDCs are unchanged
since commit 01b8075 and stand in the lock. Release 4.0 changes only the
period of `rast16`, and release 4.1 only its layout. Revision 2 stands in
`eco/` as a patch set; `rtl/`, `tb/`, `model/` and the lock are revision 1's.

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
    make LEVEL=rast16 signoff   # the same for the 16-sample level: release 4.1 in build/rast16, then release 4.2 in build/rast16/eco
    make LEVEL=rast16 views     # release 4.1's hand-off views in build/rast16/views, then their check
    make LEVEL=rast16 check-spares   # the spare check after the clock tree and on the final DEF, with a map of the groups
    make LEVEL=rast16 eco            # release 4.2: release 4.1 rebuilt and checked against r39's final DEF, then the patch table applied and the changed nets routed, in build/rast16/eco
    make LEVEL=rast16 eco-signoff    # the ECO's sign-off (signoff/rast16_eco.toml) and its own checks and proofs
    make LEVEL=rast16 eco-views      # release 4.2's hand-off views in build/rast16/eco/views, then their check
    make LEVEL=rast16 eco-precheck   # the fan-in cones of release 4.1's netlist against the resynthesis of revision 2
    make -j 4 LEVEL=rast16 drc-windows   # sign-off's DRC for seeds 1 to 8 (DRC_SEEDS) after make signoff, and the windows judged over all draws, in build/rast16/drc, windows over macros marked

`make ci` runs, for each level (`rast` and `rast16`, side by side),
`make check-period`, `signoff run --only lock,design,bench,coverage,mutants`
on its configuration, the four-state check of the RTL, synthesis and the
layout through global placement, the equivalence proofs, `signoff run
--early` on the placed design and the floorplan check, and for `rast` the
comparison of the synthesized netlist with release 2.0's
(`make check-netlist`). For `rast16` it adds the spare check and its
faults, the pre-check's faults, and the ECO configuration's lock, design,
bench, coverage and mutants on the patched copy with the mutants of
revision 2's new terms.

`make LEVEL=rast16 signoff` signs off release 4.1 as above, then builds
release 4.2 and signs off `signoff/rast16_eco.toml` with its own checks:
the pre-check, the masks, the level's own checks on the ECO's final files
(the spare check reading the patch table), the three proofs, the spare
check's faults, the mutants of the new terms, the figures and the own
goals.

After the sign-off command, `make signoff` runs the own checks and proves the
final netlist equal to the synthesized one (`make equiv-final`) and the
synthesized one equal to the RTL (`make equiv`). Among the own checks,
`make check-x-netlist` runs the four-state simulation of `make check-x` on
the final netlist with the kit's cell models, and `make check-drained` runs
the second bench's drain run there. Last, `make report-figures` reads the
sign-off run's power table and endpoint slacks, and `make check-own-goals`
holds its figures to the level's own goals (`signoff/rast.own_goals.tsv`,
`signoff/rast16.own_goals.tsv`).
