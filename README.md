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

**Status: signed off.** A clean checkout of commit 4d8895c was rebuilt to GDS
by `make signoff` and judged `SIGNOFF PASS` by the installed `signoff`
command, with every own check passed (run r06); r05 did the same at 848720e.
`signoff run --release` passed on both builds. Nothing is open: `signoff/pending`,
the project's one list of open items, is empty (sign-off refuses a second
list in `tb/pending`). Commits after 4d8895c change only the documents and
`runs/`.

## Targets and results

Figures from the whole sign-off runs r05 (clean checkout of 848720e) and r06
(clean checkout of 4d8895c), both on the RTL of f5b1584, whose layouts and
layout figures are equal; r06 adds the testbench of f4c61cc. Each run is
recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack 0 or more | +23.1 ps (estimate on SRAM paths) | r05 |
| Hold at FF, 8 ps uncertainty | slack 0 or more | +6.4 ps (estimate on SRAM paths) | r05 |
| Insertion delay, `clk`, every sink with the macro clock pins | 350 ps or less | 275 ps (SS), 162 ps (FF) | r05, own check |
| Skew, `clk`, every sink with the macro clock pins | 80 ps or less | 66 ps (SS), 42 ps (FF) | r05, own check |
| Clock latency / skew as sign-off reads them (registers) | | 256 / 27 ps (SS) | r05 |
| Port budgets | 450 / 500 ps, APB 4 ns | met (port skew 9 ps) | r05 |
| Starting utilization | 54% | 54.0% at the floorplan, 57.6% placed | r05 |
| Outline ratio | 1.5 +/- 0.1 | 203.5 x 137.2 um, 1.484 | r05, own check |
| SLVT share | 32% of cells or less | 4.5% | r05, own check |
| Static IR drop | 2.5% per rail | 0.18% (estimate) | r05 |
| Power, workload activity at TT | | 30.2 mW, 23.8 mW in the macros (estimate) | r05 |
| Latency, unsplit triangle | 42 cycles or less | 33 | bench `workload`, r06 |
| Tile rate | 64 / 8 = 8 cycles per tile | 8.000 | bench `workload`, r06 |
| Setup rate | 3 cycles per triangle | 3.000 | bench `workload`, r06 |
| DRC, LVS | clean | 0 markers beyond the stock set, LVS clean | r05 |
| Scan shift, 16 chains | no break, planned lengths | 16 chains, 11,423 flops, 0 mismatches | r05, own check |
| Coverage, lines and branches | 90% | 100% / 100% | r06 |
| Mutants, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 20 of 20 | r06 |

Three mutants survive; the specification's verification section says why no
test at the ports reaches them. The DRC deck runs on 59 of the die's 294
windows, and 84,046 markers in 14 rules that stock blocks break too are not
judged (r05). Figures marked as estimates rest on the SRAM macros'
typical-only timing views (taken with a 10% derate) or on their power as
Liberty and the specification state it; the static drop is fed over all 19
M9 pin shapes of each rail, as no bump map is given.

**RTL freeze** holds from commit f5b1584: the first whole sign-off (r03) has
judged every check on that RTL. An RTL change now needs a reason from a
report, a review or a failing test, written in its commit and in `runs/`.
No RTL file has changed since.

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
    make views           # hand-off views in build/views (GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains), then their check
    make report-paths    # worst slack by path class and the cell inventory of the final layout, in build/paths
    make signoff         # everything from a clean checkout, then the whole sign-off and the own checks
    make ci              # the test command that CI runs

`make ci` runs `signoff run signoff/rast.toml --only lock,design,bench`,
synthesis and the layout through global placement, the equivalence proofs,
`signoff run --early` on the placed design and the floorplan check.

After the sign-off command, `make signoff` runs the own checks and proves the
final netlist equal to the synthesized one (`make equiv-final`) and the
synthesized one equal to the RTL (`make equiv`). Among the own checks,
`make check-x-netlist` runs the four-state simulation of `make check-x` on
the final netlist with the kit's cell models. `tools/README.rst` says which
tool runs each step.
