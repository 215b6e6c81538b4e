# Wilhelmite-RAST

Wilhelmite-RAST is the GPU's triangle rasterizer, closed as one flat ASAP7
hard macro (`rast`) at SS, 0.63 V, 100 C. It takes an ordered stream of FP32
clip-space triangles over a 320-bit valid/ready port, splits those that
cross the near plane or leave the guard band, projects and snaps them to
16.8 fixed point, sets up three edges a triangle and emits a 64-bit coverage
mask for each covered 8x8 tile, in primitive order, over a 112-bit
valid/ready port. Viewport, scissor, guard band and cull mode are set over
APB on a clock of its own. Two releases are current, built from the same
revision 1 RTL on the main branch:

| Release | Level | Samples a cycle | `clk` | Outline | Commit | Run |
|---|---|---|---|---|---|---|
| 3.0 | `rast16` | 16 (a tile every 4 cycles) | 1.0 GHz | 206.550 x 139.320 um | bb08ea0 | r31 |
| 2.0 | `rast` | 8 (a tile every 8 cycles) | 1.1 GHz | 203.526 x 137.160 um | b47b6c0 | r22 |

Release 1.2 is the 8-sample block at 1.0 GHz on release 2.0's outline. The
8-sample and 16-sample blocks synthesize to about 58,000 and 58,600 cells
(sign-off's count, `runs/signoff.csv`) with nine SRAM macros each; the LEF
macro and the Liberty cell are named `rast` in every release.

Release 3.0 (left) and release 2.0 (right), drawn from their final DEFs:

<img src="runs/r29-rast16-layout.png" width="49%"> <img src="doc/layout.png" width="49%">

**Release 3.0** is the 16-sample derivative `rast16`: revision 1 with
`SAMPLES_PER_CYCLE` = 16 (sixteen coverage lanes, four broadcast copies of
the edge coefficients, a tile every 4 cycles), closed at 1.0 GHz at SS on an
outline of its own, 206.550 x 139.320 um (28,776.5 um2 of die, core
202.230 x 135.000 um), which the locked limits hold as a goal from commit
bb08ea0 on. It is built beside `rast` as the level `rast16`
(`make LEVEL=rast16 ...`), with the closure settings of r29 (commit
b03478c). A clean checkout of bb08ea0 through `make LEVEL=rast16 signoff`
(45 min 38 s) gave `SIGNOFF PASS` with the outline goal and every own
check, proof and own goal passing, and a final DEF equal byte for byte to
r29's and r30's (run r31). `signoff run signoff/rast16.toml --release` on
the same build gave `SIGNOFF PASS` (35 min 16 s), and
`make LEVEL=rast16 views` built the hand-off views and passed their check
(2 min 54 s after `make LEVEL=rast16 signoff`). From the same checkout,
release 2.0's synthesized netlist passes its digest check and its final DEF
equals r22's. CI (`.ci/run` with an empty HOME) passed on a fresh clone of
56977a9, the commit that records r31 (5 min 25 s, both levels). The layout
picture of release 3.0 is
`runs/r29-rast16-layout.png` (the same final DEF).

**Release 2.0** is the 1.1 GHz grade: revision 1 closed with `clk` at
0.909 ns in `func`, at commit b47b6c0 (run r22). The RTL, the testbench,
the ports, pins, pin order and outline are those of release 1.2, so that
integration can exchange one grade for the other. The period was closed by
the layout alone: every setup repair aims at the new period, and the
recovery stage then returns to LVT each SLVT cell that the period does not
need (r21). A clean checkout of b47b6c0 through `make signoff`
(49 min 29 s) gave `SIGNOFF PASS` with every own check, proof and own
goal passing. `signoff run signoff/rast.toml --release` on the same build
gave `SIGNOFF PASS` (37 min 20 s), and `make views` built the hand-off
views and passed their check (3 min 30 s after `make signoff`). The
derivative's configuration (commit 01b8075) added the define to `rast.v`
and took the core period into the SDC from each level's settings; release
2.0's synthesized netlist and final DEF came out equal to r22's at the
commits of r23, r27, r29, r30 and r31, so the main branch rebuilds it.

**Release 1.2** is the 1.0 GHz grade: revision 1 laid out anew from its
RTL with the release flow, at commit babfee9 (run r18), so that the
netlist that is proved is the one that was placed. Revision 1 is the RTL of release 1.1: release 1.0 with
a drain request (CONTROL.drain at 0x02C), a drained status (STATUS bit 3) and
the revision (INFO bits 15:8 = 1), so that the SoC can stop `clk` with no
primitive lost. Ports, pins, pin order and outline equal release 1.0's (own
check against a table written from release 1.0's final layout), as do the
macros, power grid, clock structure, scan architecture and constraints. Hold
is repaired once, at global route, and a recovery stage on the routed
database removes hold buffers that no path needs, sizes cells down and
returns SLVT cells to LVT. Against release 1.1 this leaves 986 hold buffers
in place of 3,559, 6.05% SLVT cells in place of 8.2%, 9,583.4 um2 of cells
in place of 9,876.0 and 30.17 mW in place of 30.20 mW. A clean checkout of
babfee9 through `make signoff` (47 min 25 s) gave
`SIGNOFF PASS` with every own check and proof passing but one own goal:
`make check-own-goals` fails on the SLVT share (6.05% against 5.0%), which
stands in the pending list of babfee9, so `make signoff` exits non-zero
there. `signoff run
signoff/rast.toml --release` on the same build gave `SIGNOFF PASS`
(35 min 47 s). Its hand-off views were built from another clean checkout of
babfee9 by `make views` and passed their check (r19, 11 min 39 s).

**Release 1.1 (ECO 1)** is revision 1 made as a functional ECO on the
routed database of release 1.0, at commit 49de671. A clean checkout of
commit 7512395 was rebuilt by `make signoff` (run r15): release 1.0 again
gave `SIGNOFF PASS`, and the ECO's own configuration passed 27 checks and
failed two: sign-off's equivalence proof of the ECO's netlist against the
resynthesized one, which leaves five registers of restructured release logic
undecided while the project's own proof of the same pair passes, and the
record, which had no row for the new configuration yet. Two of the ECO's
size goals were open (184 cells added against 150 estimated before the first
run, 446 nets rerouted against 400). Every own check passed on both
releases. The proof then stood in the pending list as a fault of the
command, beside the two goals, and a `--record` run of the ECO's
configuration on the same layout gave `SIGNOFF OPEN`. `signoff run
--release` on the ECO's configuration fails on these items, and **release
1.1 is not signed off**. Its hand-off views passed their check at commit
88c8d11.

**Release 1.0** is the layout of commit 4955444 (run r12), signed off by
`SIGNOFF PASS` at a clean checkout and by `signoff run --release`.

## Rebuilding a release

Each release is rebuilt from a clean checkout in an empty build folder and
is judged by the limits committed with it. `signoff lock` compares the
checkout with the locked limits beside it, which now hold `rtl/`,
`constraints/` and both levels' limits as they stand from bb08ea0 on.
Releases 2.0 and 3.0 are therefore rebuilt from the main branch at bb08ea0
or later: at b47b6c0 itself the lock finds `rtl/rast.v`,
`constraints/rast_func.sdc` and both limits files changed or missing
(`LOCK FAIL`, tried in r31), while bb08ea0 gives release 2.0's netlist
and final DEF byte for byte (r31), as the commits of r23, r27, r29 and r30
did. At bb08ea0, the clean checkout of r31 also ran release 2.0's whole
`make signoff` (38 min 38 s on the built flow): `SIGNOFF PASS` with every
own check, proof and own goal passing and the figures of r22.
Releases 1.0 to 1.2 are the 1.0 GHz grade, so their checkout must stand
where `signoff lock` finds no later limits to compare with (r19 rebuilt
release 1.2 so).

| Release | Grade | Commands | Judged by |
|---|---|---|---|
| 1.0 | 8 samples, 1.0 GHz | `git checkout 4955444 && make signoff` | `signoff/rast.toml` and the limits of 4955444 |
| 1.1 | 8 samples, 1.0 GHz | `git checkout 49de671 && make signoff` | `signoff/rast.toml` and `signoff/rast_eco.toml`, with the limits of 49de671 |
| 1.2 | 8 samples, 1.0 GHz | `git checkout babfee9 && make signoff` | `signoff/rast.toml` and the limits of babfee9 |
| 2.0 | 8 samples, 1.1 GHz | `git checkout bb08ea0 && make signoff` (or the main branch); laid out at b47b6c0 | `signoff/rast.toml` and `signoff/rast.limits.toml` |
| 3.0 | 16 samples, 1.0 GHz | `git checkout bb08ea0 && make LEVEL=rast16 signoff && make LEVEL=rast16 views` (or the main branch) | `signoff/rast16.toml` and `signoff/rast16.limits.toml`, with the outline goal |

At 49de671, `make signoff` rebuilds release 1.0 first, checks its final DEF
against the released one byte for byte and then runs the ECO on it.
`make views` then builds the hand-off views of the release that was rebuilt.

## Targets and results

Figures of release 3.0 from r31 (clean checkout of bb08ea0, whose final DEF
equals that of the closure run r29; the path report, clock metrics and
figures that only r29 and r30 measured are of that same layout), of release
2.0 from r22 (clean checkout of b47b6c0) and of release 1.2 from r18 (clean
checkout of babfee9), each at its own period and judged by its own limits
(release 3.0: 16 samples, at most 4 cycles a tile, 3 a triangle, 42 cycles
of latency, the outline as a goal). The figures of releases 1.0 and 1.1 are
in r12 and r15. Each run is recorded in
`runs/`. Figures on paths through the SRAM macros, power and IR drop rest on
typical-only views and stated macro power, and are estimates.

| Target | Required | Release 3.0, `rast16`, 16 samples, 1.0 GHz (r31; layout of r29) | Release 2.0, 8 samples, 1.1 GHz (r22) | Release 1.2, 8 samples, 1.0 GHz (r18) |
| --- | --- | --- | --- | --- |
| Setup at SS, 5% OCV, 30 ps uncertainty | slack 0 or more at the release's period; goals +20 ps (3.0), +10 ps (2.0) | +25.8 ps at 1.0 ns | +26.3 ps at 0.909 ns | +25.3 ps at 1.0 ns |
| Setup of the paths into and out of the SRAM macros | own goal +20 ps (typical-only views) | +164.5 ps or more (path report) | +107.6 ps or more (path report) |  |
| Hold at FF, 8 ps uncertainty, both modes | slack 0 or more | +5.9 ps (+17.1 ps at SS) | +3.9 ps (+12.8 ps at SS) | +3.8 ps (+19.9 ps at SS) |
| Insertion delay, `clk`, every sink with the macro clock pins | 350 ps or less | 266 ps (SS), 157 ps (FF), own check | 271 ps (SS), 161 ps (FF), own check | 275 ps, 164 ps |
| Skew, `clk`, every sink with the macro clock pins | 80 ps or less | 66 ps (SS), 42 ps (FF), own check | 62 ps (SS), 41 ps (FF), own check | 60 ps, 39 ps |
| Clock latency / skew as sign-off reads them (registers) |  | 249 / 28 ps (SS) | 244 / 38 ps (SS) | 254 / 28 ps |
| Port budgets | 450 / 500 ps, APB 4 ns | met | met | met |
| Starting utilization | 54% | 54.0% from the outline script | 54.7% at the floorplan | 54.2% |
| Outline and pins | fixed at RTL freeze: 28,760 to 28,790 um2 (3.0, locked goal), 27,900 to 27,930 um2 (8 samples) | 206.550 x 139.320 um, 28,776.5 um2, frozen after r25, goal passes; release 1.0's ports and order on the new edges (own check against r25's table) | 203.526 x 137.160 um, 27,915.6 um2; ports, pins and order equal release 1.0's (own check) | the same |
| SLVT share | 32% of cells or less; own goals 10% (3.0), 20% (2.0) | 6.52% | 7.0% | 6.05% (release 1.2's own goal of 5.0% missed) |
| Hold buffers, functional / scan links | own goals 1,600 / 200 (3.0), 1,300 / 150 (2.0) | 1,506 / 138 (917 / 43 needed at sign-off) | 1,283 / 111 (792 / 50 needed at sign-off without margin) | 880 / 106 |
| Cell area | goals 10,400 um2 (3.0), 9,950 um2 (2.0) | 10,250.1 um2 | 9,780.2 um2 | 9,583.4 um2 |
| Power, workload activity at TT | goals 33.80 mW (3.0), 31.80 mW (2.0) | 33.44 mW, 24.29 mW in the macros | 31.45 mW, 24.0 mW in the macros | 30.17 mW, 23.8 mW |
| Leakage at TT | goals 1.32 mW (3.0), 1.35 mW (2.0) | 1.279 mW (cells 0.119, macros 1.160) | 1.281 mW (cells 0.121, macros 1.160) | 1.267 mW |
| Static IR drop | 2.5% per rail | 0.35%, 2.48 mV | 0.35%, 2.47 mV | 0.34%, 2.36 mV |
| Latency, unsplit triangle | 42 cycles or less | 29 (29.0 ns) | 33 (30.0 ns) | 33 (33.0 ns) |
| Tile rate | 64 / samples: 4 cycles per tile at 16, 8 at 8 | 4.000 | 8.000 | 8.000 |
| Setup rate | 3 cycles per triangle | 3.000 | 3.000 | 3.000 |
| DRC, LVS | clean | 0 markers beyond the stock set in 251 of 294 windows over the default draw and seeds 1 to 28 (r30, r31), LVS clean | 0 markers beyond the stock set in 210 of 294 windows over the default draw and seeds 1 to 8 (r22), LVS clean | 59 of 294 windows, LVS clean |
| Scan shift, 16 chains | no break, lengths within one flop per clock | 11,909 flops, 765 or 764 a `clk` chain, 443 in the APB chain, 0 mismatches | 11,430 flops, 732 or 733 a `clk` chain, 443 in the APB chain, 0 mismatches | the same |
| Four-state check, RTL and final netlist | no control output unknown after reset | none unknown | none unknown | none unknown |
| Hand-off netlist | proved equal to the RTL | sign-off's `equiv` and `rtl` pass (`rtl` settles 983 of 37,443 points by random runs) and the own proofs pass | sign-off's proof and the own proofs pass | the same |
| Drained check on the final netlist | no drained while a tile is outstanding | passes (own check) | passes (own check) | passes |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 100% | 100% / 100% |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 by the testbench (29 with the second bench) | 28 of 30 / 20 of 20 by the testbench (29 with the second bench) | 28 of 30 / 20 of 20 |
| New flops on ungated leaves | no clock gate on the path | 7 of 7 | 7 of 7 | 7 of 7 |
| Hand-off views | built and checked | built and checked from a clean checkout (r31) | built and checked from a clean checkout (r22) | built and checked from a clean checkout (r19) |

## Closed and open

Closed in release 2.0: revision 1 at 0.909 ns with the abstract of release
1.0, the baseline of release 1.2 at the new period (r20) and the goals set
from it before the first layout, the hold margin at global route measured
on a layout without the recovery stage (r21), and every goal and own goal.
Nothing of release 2.0 stands in `signoff/pending`.

Closed in release 3.0 (r23 to r31): the configuration from one design
description with the define, release 2.0 unmoved (T2: netlist digest in CI,
final DEF equal to r22's at r23, r27, r29, r30 and r31), the trial netlist
and its outline and floorplan (r24), the first full pass and the frozen
outline (r25, r27), now a locked goal on die area, the baseline and the
goals set from it (r27), the hold margins measured on the derivative's own
layouts (r28), the closure run with them (r29), whose figures stand in
`runs/signoff.csv`, the whole sign-off after the record with every own check
and own goal (r30), and the clean-checkout release with `--release`, the
hand-off views and their check (r31). Nothing of release 3.0 stands in
`signoff/pending`.

Open for release 3.0:

- DRC judged 251 of 294 windows over the default draw and seeds 1 to 28
  (r30, r31); 43 windows stand unjudged after 29 draws, 36 of them at least
  half over a macro (the stream holds the macros as empty cells), which the
  draws seldom pick.
- Sign-off's comparison of `rast16`'s final netlist with the RTL settles 983
  of its 37,443 compare points (in the coverage array's partial sums) by
  random runs of 20,000 cycles, not by proof, at the default patience and
  at 4 (r30, and again in r31); the own proofs of both netlists end
  EQUIVALENT.
- The path report reads the output port rows 8 to 32 ps low against
  sign-off (r26).
- `make report-figures` on the first full pass (r25, an earlier machine)
  found no sign-off extraction newer than the final database; the cause was
  not found, and it did not recur in r27, r29, r30 or r31.

Open, each written down in its record:

- The hold margin at global route stays at 14 ps, under the 15.7 ps of
  optimism that r21 measured at the worst near end, and the recovery's
  5 ps margin is under the router's 8.1 ps at its worst near end. A run
  with 16 ps gave more area for the same hold. Sign-off's hold check
  passed at every corner in both modes.
- The path report times with the router's timer, which reads the worst ends
  up to 23 ps worse than sign-off on release 2.0 (r21).
- Release 1.1 is not signed off (the pending list of commit 49de671). Its
  `tool:` row, sign-off's proof of the ECO's netlist, was tried again in r22,
  r30 and r31 with signoff 1.6d and left the same five registers undecided.
- One mutant survives the testbench alone (the reset of the back-end stall
  register), which is equivalent at every port, register and gated clock;
  the specification's verification section gives the tests tried.
- Sign-off's gate simulation runs the main bench only, so the drained check
  of the second bench runs on the final netlist in `make check-drained`.
- DRC judged a sample of the die's 294 windows (210 on release
  2.0 over nine draws, 251 on release 3.0 over 29 draws). The markers in
  rules that stock blocks also break are not judged.
- LVS traces metal and vias to the cell pins only, as the kit has no LVS
  deck.
- Timing through the SRAM macros rests on typical-only views with a 10%
  derate, and power and IR drop on the macros' stated power. The static drop
  is fed over every M9 pin shape, as no bump map is given.
- The netlist four-state check runs without delays and watches only the
  four control outputs.
- The timing models drop the `-to` and `-through` exceptions; the
  integration notes say how to time the block instead.

**RTL freeze** holds from commit f5b1584. An RTL change needs a reason from a
report, a review or a failing test, written in its commit and in `runs/`. The
changes since are revision 1 (r13), which the sources hold from commit
406e3b6, and the derivative's define (r23, commit 01b8075), which `rast.v`
reads for its sample count (8 without it). Release 2.0 changed the
constraints only; commit 01b8075 took the core period into the SDC from each
level's settings. The RTL and both SDCs are unchanged since 01b8075 and
stand in the locked limits from bb08ea0 on (`runs/runs.rst`).

The pictures are `doc/layout.png` (release 2.0) and
`runs/r29-rast16-layout.png` (release 3.0), drawn from the final DEF by
`make -f flow/flow.mk picture` (`flow/picture.tcl`), for release 3.0 with
`FLOW_CONFIG=flow/rast16.mk FLOW_WORK=build/rast16/flow`.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `model/` | the reference model and the macros' behavioural models |
| `tb/` | the self-checking testbench |
| `constraints/` | the SDC of each mode (`func`, `shift`) |
| `flow/` | floorplan, power grid, scan, clock tree and routing scripts |
| `tools/` | the make include and scripts that name the tools, with their versions |
| `scripts/` | the project's own checks and generators |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | the table of layout runs and a record of each run that decided something |

## Building

The project needs the installed sign-off command `signoff`, OpenROAD-flow-scripts
with the ASAP7 platform, Verilator, and the synthesis, layout, simulation and
equivalence tools named in `tools/README.rst`.

    make synth           # synthesis
    make gds             # floorplan to GDS, each stage restarting from the last saved one
    make views           # hand-off views in build/views (GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains) from the flow's final database, then their check
    make report-paths    # worst slack by path class and the cell inventory of the final layout, in build/paths
    make report-figures  # power, leakage and area by kind of cell, hold buffers by need and the router's slack against sign-off's, in build/figures/figures.tsv (after a sign-off run)
    make checks          # the own checks of the final layout, the drain run on its netlist included
    make signoff         # GDS from a clean checkout, the sign-off command, every own check and the proofs
    make ci              # the test command that CI runs
    make LEVEL=rast16 signoff   # the same for the 16-sample derivative (release 3.0), in build/rast16
    make LEVEL=rast16 views     # release 3.0's hand-off views in build/rast16/views, then their check
    make -j 4 LEVEL=rast16 drc-windows   # sign-off's DRC for seeds 1 to 8 (DRC_SEEDS) after make signoff, and the windows judged over all draws, in build/rast16/drc, windows over macros marked

`make ci` runs, for each level (`rast` and `rast16`, side by side),
`signoff run --only lock,design,bench,coverage,mutants` on its configuration,
the four-state check of the RTL, synthesis and the layout through global
placement, the equivalence proofs, `signoff run --early` on the placed design
and the floorplan check, and for `rast` the comparison of the synthesized
netlist with release 2.0's (`make check-netlist`).

After the sign-off command, `make signoff` runs the own checks and proves the
final netlist equal to the synthesized one (`make equiv-final`) and the
synthesized one equal to the RTL (`make equiv`). Among the own checks,
`make check-x-netlist` runs the four-state simulation of `make check-x` on
the final netlist with the kit's cell models, and `make check-drained` runs
the second bench's drain run there. Last, `make report-figures` reads the
sign-off run's power table and endpoint slacks, and `make check-own-goals`
holds its figures to the own goals in `signoff/rast.own_goals.tsv`.
`tools/README.rst` says which tool runs each step.
