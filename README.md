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

**Release 1.2** lays revision 1 out anew from its RTL with the release flow,
so that the netlist that is proved is the one that was placed. Revision 1 is
the RTL of release 1.1: release 1.0 with a drain request (CONTROL.drain at
0x02C), a drained status (STATUS bit 3) and the revision (INFO bits 15:8 =
1), so that the SoC can stop `clk` with no primitive lost. Ports, pins,
outline, macros, power grid, clock structure, scan architecture and
constraints stay as in release 1.0. Release 1.2 is built on the main branch, and its
figures are not yet recorded.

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
build folder:

| Release | Commands | Judged by |
|---|---|---|
| 1.0 | `git checkout 4955444 && make signoff` | `signoff/rast.toml` |
| 1.1 | `git checkout 49de671 && make signoff` | `signoff/rast.toml` and `signoff/rast_eco.toml` |
| 1.2 | `make signoff` on the main branch | `signoff/rast.toml` |

At 49de671, `make signoff` rebuilds release 1.0 first, checks its final DEF
against the released one byte for byte and then runs the ECO on it.
`make views` then builds the hand-off views of the release that was rebuilt.

## Targets and results

Figures of release 1.1 from r15 (clean checkout of 7512395) and of release
1.0 from r12 (clean checkout of 4955444). Each run is recorded in `runs/`.

| Target | Required | Release 1.1 (r15) | Release 1.0 (r12) |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack 0 or more | +39.1 ps (estimate on SRAM paths) | +39.1 ps |
| Hold at FF, 8 ps uncertainty | slack 0 or more | +7.5 ps (estimate on SRAM paths) | +7.5 ps |
| Insertion delay, `clk`, every sink with the macro clock pins | 350 ps or less | 274 ps (SS), 160 ps (FF), own check | 274 ps, 160 ps |
| Skew, `clk`, every sink with the macro clock pins | 80 ps or less | 63 ps (SS), 40 ps (FF), own check | 63 ps, 40 ps |
| Clock latency / skew as sign-off reads them (registers) | | 254 / 29 ps (SS) | 253 / 29 ps |
| Port budgets | 450 / 500 ps, APB 4 ns | met (port skew 14 ps) | met (14 ps) |
| Starting utilization | 54% | 54.0% at the floorplan, 56.9% placed | 54.0%, 56.9% |
| Outline | fixed at RTL freeze, 27,900 to 27,930 um2 | 203.526 x 137.160 um, 27,915.6 um2 | the same |
| SLVT share | 32% of cells or less | 8.2%, own check | 8.1% |
| Static IR drop | 2.5% per rail | 0.34%, 2.35 mV (estimate) | 0.34%, 2.35 mV |
| Power, workload activity at TT | | 30.2 mW, 23.8 mW in the macros (estimate) | 30.2 mW |
| Latency, unsplit triangle | 42 cycles or less | 33 | 33 |
| Tile rate | 64 / 8 = 8 cycles per tile | 8.000 | 8.000 |
| Setup rate | 3 cycles per triangle | 3.000 | 3.000 |
| DRC, LVS | clean | 0 markers beyond the stock set in 59 of 294 windows, LVS clean | 216 of 294 windows (r10) |
| Scan shift, 16 chains | no break, lengths within one flop per clock | 11,430 flops, 732 or 733 a `clk` chain, 443 in the APB chain, 0 mismatches | 11,423 flops |
| Four-state check, RTL and final netlist | no control output unknown after reset | none unknown | none unknown |
| Hand-off netlist | proved equal to the RTL | RTL to resynthesized, resynthesized to final, both proved by the own proofs; sign-off's proof leaves 5 registers undecided (pending) | both proved |
| Coverage, lines and branches | 90% | 100% / 100% | 100% / 100% |
| Mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 20 of 20 by the testbench, 29 of 30 with the gate checks | 27 / 20 |
| ECO size (own goals, estimate before the first run) | added 150, removed 60, moved 0, rerouted 400 | 184, 22, 0, 446 (two missed, pending) | |
| New flops on ungated leaves, insertion / skew | no clock gate on the path | 7 of 7, 97 to 271 ps, skew 66 ps (`clk`) and 5 ps (`apb_clk`) | |
| Hand-off views | built and checked | GDS, LEF, Liberty SS and FF with `scan_en` arcs, netlist, SPEF, SDC, STIL | without `scan_en` arcs |

## Closed and open

Closed in release 1.1: the drain request, drained status and revision as a
functional ECO on the routed release database, with its specification, the
testbench patch (a drain run and a drained check against the model in every
cycle), the design review rows D1 to D8, the frozen comparison against the
release database, the new synchronizers as crossings, the own checks on the
ECO's files, and `scan_en` setup and hold arcs in the timing models.

Open, each written down in its record:

- Release 1.1 is not signed off. Two size goals of the ECO are missed
  (r14), and sign-off's proof of the ECO's netlist against the resynthesized
  one leaves five registers undecided, a fault of the command with the
  project's own proof standing in (the pending list of commit 49de671,
  reason starting with 'tool:').
- Sign-off's gate simulation runs the main bench only, so the drained check
  of the second bench runs on the final netlist in `make check-drained`.
- One mutant survives (the reset of the back-end stall register), which is
  equivalent at every port, register and gated clock; the specification's
  verification section gives the tests tried.
- DRC judged 59 of the die's 294 windows on the ECO's layout (r15) and 216 on
  release 1.0's (r10). The markers of each draw in rules that stock blocks
  also break are not judged.
- LVS traces metal and vias to the cell pins only, as the kit has no LVS
  deck.
- Timing through the SRAM macros rests on typical-only views with a 10%
  derate, and power and IR drop on the macros' stated power. The static drop
  is fed over every M9 pin shape, as no bump map is given. These figures are
  estimates.
- Sign-off's own RTL check leaves compare points to random cycles; the
  project's proofs cover the netlist in full.
- The netlist four-state check runs without delays and watches only the
  four control outputs.
- The timing models drop the `-to` and `-through` exceptions; the
  integration notes say how to time the block instead.
- About 2,300 hold buffers pad functional paths that would meet hold without
  them (r07); they were kept.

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
    make signoff         # both releases from a clean checkout, both sign-offs and every own check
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
the second bench's drain run there. `tools/README.rst` says which tool runs
each step.
