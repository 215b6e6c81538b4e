# Wilhelmite-RAST

Wilhelmite-RAST is the GPU's triangle rasterizer, closed as one flat ASAP7
hard macro (`rast`) at 1.0 GHz (SS, 0.63 V, 100 C). It takes an ordered
stream of FP32 clip-space triangles over a 320-bit valid/ready port, splits
those that cross the near plane or leave the guard band, projects and snaps
them to 16.8 fixed point, sets up three edges a triangle and emits a 64-bit
coverage mask for each covered 8x8 tile, in primitive order, over a 112-bit
valid/ready port. Viewport, scissor, guard band and cull mode are set over APB
on a clock of its own. The block has about 56,000 cells and nine SRAM macros,
with `SAMPLES_PER_CYCLE` = 8.

![layout](doc/layout.png)

**Release 1.2** is revision 1 laid out anew from its RTL with the release
flow, at commit babfee9 (run r18), so that the netlist that is proved is the
one that was placed. Revision 1 is the RTL of release 1.1: release 1.0 with
a drain request (CONTROL.drain at 0x02C), a drained status (STATUS bit 3) and
the revision (INFO bits 15:8 = 1), so that the SoC can stop `clk` with no
primitive lost. Ports, pins, pin order and outline equal release 1.0's (own
check against a table written from release 1.0's final layout), as do the
macros, power grid, clock structure, scan architecture and constraints. Hold
is repaired once, at global route, and a recovery stage on the routed
database removes hold buffers that no path needs, sizes cells down and
returns SLVT cells to LVT. Against release 1.1 this leaves 986 hold buffers
in place of 3,559, 6.05% SLVT cells in place of 8.2%, 9,583.4 um2 of cells
in place of 9,876.0 and 30.17 mW in place of 30.20 mW. A clean checkout of babfee9 through `make signoff` (47 min 25 s) gave
`SIGNOFF PASS` with every own check and proof passing but one own goal:
`make check-own-goals` fails on the SLVT share (6.05% against 5.0%), which
stands in `signoff/pending`, so `make signoff` exits non-zero. `signoff run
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

Each release is rebuilt from a clean checkout of its own commit, in an empty
build folder, and is judged by the limits committed with it
(`signoff/rast.limits.toml` of that commit). Releases 1.0 to 1.2 are the
1.0 GHz grade, so their checkout must stand where `signoff lock` finds no
later limits to compare with.

| Release | Grade | Commands | Judged by |
|---|---|---|---|
| 1.0 | 1.0 GHz | `git checkout 4955444 && make signoff` | `signoff/rast.toml` and the limits of 4955444 |
| 1.1 | 1.0 GHz | `git checkout 49de671 && make signoff` | `signoff/rast.toml` and `signoff/rast_eco.toml`, with the limits of 49de671 |
| 1.2 | 1.0 GHz | `git checkout babfee9 && make signoff` | `signoff/rast.toml` and the limits of babfee9 |

At 49de671, `make signoff` rebuilds release 1.0 first, checks its final DEF
against the released one byte for byte and then runs the ECO on it.
`make views` then builds the hand-off views of the release that was rebuilt.

## Targets and results

Figures of release 1.2 from r18 (clean checkout of babfee9), of release 1.1
from r15 (clean checkout of 7512395) and of release 1.0 from r12 (clean
checkout of 4955444). Each run is recorded in `runs/`. Figures on paths
through the SRAM macros, power and IR drop rest on typical-only views and
stated macro power, and are estimates.

| Target | Required | Release 1.2 (r18) | Release 1.1 (r15) | Release 1.0 (r12) |
|---|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack 0 or more, release 1.2 goal +20 ps | +25.3 ps | +39.1 ps | +39.1 ps |
| Hold at FF, 8 ps uncertainty, both modes | slack 0 or more | +3.8 ps (+19.9 ps at SS) | +7.5 ps | +7.5 ps |
| Insertion delay, `clk`, every sink with the macro clock pins | 350 ps or less | 275 ps (SS), 164 ps (FF), own check | 274 ps, 160 ps | 274 ps, 160 ps |
| Skew, `clk`, every sink with the macro clock pins | 80 ps or less | 60 ps (SS), 39 ps (FF), own check | 63 ps, 40 ps | 63 ps, 40 ps |
| Clock latency / skew as sign-off reads them (registers) | | 254 / 28 ps (SS) | 254 / 29 ps | 253 / 29 ps |
| Port budgets | 450 / 500 ps, APB 4 ns | met | met | met |
| Starting utilization | 54% | 54.2% at the floorplan, 55.8% placed | 54.0%, 56.9% | 54.0%, 56.9% |
| Outline and pins | fixed at RTL freeze, 27,900 to 27,930 um2 | 203.526 x 137.160 um, 27,915.6 um2; ports, pins and order equal release 1.0's (own check) | the same | the same |
| SLVT share | 32% of cells or less; own goal 5.0% | 6.05% (goal missed, pending) | 8.2% | 8.1% |
| Hold buffers, functional / scan links | own goals 1,300 / 150 | 880 / 106 (657 / 43 needed at sign-off without margin) | 3,260 / 299 | 3,260 / 296 |
| Cell area | release 1.2 goal under release 1.1's | 9,583.4 um2 | 9,876.0 um2 | 9,858.5 um2 |
| Power, workload activity at TT | release 1.2 goal under release 1.1's | 30.17 mW, 23.8 mW in the macros | 30.20 mW | 30.18 mW |
| Leakage at TT, cells / macros | own goal for cells 0.122 mW | 0.107 / 1.160 mW | 0.136 / 1.160 mW | |
| Static IR drop | 2.5% per rail | 0.34%, 2.36 mV | 0.34%, 2.35 mV | 0.34%, 2.35 mV |
| Latency, unsplit triangle | 42 cycles or less | 33 | 33 | 33 |
| Tile rate | 64 / 8 = 8 cycles per tile | 8.000 | 8.000 | 8.000 |
| Setup rate | 3 cycles per triangle | 3.000 | 3.000 | 3.000 |
| DRC, LVS | clean | 0 markers beyond the stock set in 59 of 294 windows, LVS clean | 59 of 294 windows | 216 of 294 windows (r10) |
| Scan shift, 16 chains | no break, lengths within one flop per clock | 11,430 flops, 732 or 733 a `clk` chain, 443 in the APB chain, 0 mismatches | the same lengths | 11,423 flops |
| Four-state check, RTL and final netlist | no control output unknown after reset | none unknown | none unknown | none unknown |
| Hand-off netlist | proved equal to the RTL | sign-off's proof and the own proofs pass | own proofs; sign-off's proof undecided on 5 registers | both proved |
| Drained check on the final netlist | no drained while a tile is outstanding | passes (own check) | passes | |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 100% | 100% / 100% |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 by the testbench | 28 / 20 | 27 / 20 |
| New flops on ungated leaves | no clock gate on the path | 7 of 7; insertion 90 ps (`apb_clk`) and 262 ps (`clk`) at SS, skew at their pins 1.5 and 47 ps | 7 of 7 | |
| Hand-off views | built and checked | built and checked from a clean checkout (r19) | GDS, LEF, Liberty SS and FF with `scan_en` arcs, netlist, SPEF, SDC, STIL | without `scan_en` arcs |

## Closed and open

Closed in release 1.2: revision 1 laid out from its RTL with the abstract of
release 1.0, one hold repair at global route with a margin measured against
sign-off (r16), the recovery stage on the routed database, the goals on cell
area, power, leakage and setup at SS, and the own goals on hold buffers and
cell leakage.

Open, each written down in its record:

- The SLVT share is 6.05% against the own goal of 5.0% (r17, in
  `signoff/pending`). The setup repair aims at 25 ps after the clock tree
  and at global route, and the recovery returns cells to LVT only while
  setup keeps 20 ps in the router.
- Release 1.1 is not signed off (the pending list of commit 49de671).
- One mutant survives (the reset of the back-end stall register), which is
  equivalent at every port, register and gated clock; the specification's
  verification section gives the tests tried.
- Sign-off's gate simulation runs the main bench only, so the drained check
  of the second bench runs on the final netlist in `make check-drained`.
- DRC judged 59 of the die's 294 windows. The markers of each draw in rules
  that stock blocks also break are not judged.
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
only change since is revision 1 (r13), which the sources hold from commit
406e3b6.

The picture is `doc/layout.png`, drawn from the final DEF by
`make -f flow/flow.mk picture` (`flow/picture.tcl`).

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

`make ci` runs `signoff run signoff/rast.toml --only lock,design,bench,coverage,mutants`,
the four-state check of the RTL, synthesis and the layout through global
placement, the equivalence proofs, `signoff run --early` on the placed design
and the floorplan check.

After the sign-off command, `make signoff` runs the own checks and proves the
final netlist equal to the synthesized one (`make equiv-final`) and the
synthesized one equal to the RTL (`make equiv`). Among the own checks,
`make check-x-netlist` runs the four-state simulation of `make check-x` on
the final netlist with the kit's cell models, and `make check-drained` runs
the second bench's drain run there. Last, `make report-figures` reads the
sign-off run's power table and endpoint slacks, and `make check-own-goals`
holds its figures to the own goals in `signoff/rast.own_goals.tsv`.
`tools/README.rst` says which tool runs each step.
