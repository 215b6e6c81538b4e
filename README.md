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

**Status: not signed off.** The table below shows each target against the
latest measured figure; the open items are listed in `signoff/pending` and
`tb/pending`.

## Targets and results

Figures from the whole sign-off run r03 (RTL of f5b1584, layout scripts of
bb91661) and the bench run of commit 1dbfca4 onwards; each run is recorded in
`runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack 0 or more | +21.5 ps | r03 |
| Hold at FF, 8 ps uncertainty | slack 0 or more | +4.7 ps | r03 |
| Insertion delay, `clk` | 350 ps or less | 247 ps (SS) | r03 |
| Skew, `clk` | 80 ps or less | 32 ps (SS) | r03 |
| Port budgets | 450 / 500 ps, APB 4 ns | met (port skew 11 ps) | r03 |
| Starting utilization | 54% | 54.0% at the floorplan, 57.7% placed | r03 |
| SLVT share | 32% of cells or less | 3.6% | r02, own check |
| Static IR drop | 2.5% per rail | 0.32% | r03 |
| Latency, unsplit triangle | 42 cycles or less | 33 | bench `workload` |
| Tile rate | 64 / 8 = 8 cycles per tile | 8.000 | bench `workload` |
| Setup rate | 3 cycles per triangle | 3.000 | bench `workload` |
| DRC, LVS | clean | 0 markers beyond the stock set, LVS clean | r03 |
| Mutants, coverage | 26 of 30, 90% | 26 of 30 and 19 of 20, passed | r03 |

**RTL freeze** holds from commit f5b1584: the first whole sign-off (r03) has
judged every check on that RTL. An RTL change now needs a reason from a
report, a review or a failing test, written in its commit and in `runs/`.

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
    make views           # hand-off views in build/views: GDS, LEF, Liberty at SS and FF, netlist, SPEF, SDC
    make signoff         # everything from a clean checkout, then the whole sign-off and the own checks
    make ci              # the test command that CI runs

`make ci` runs `signoff run signoff/rast.toml --only lock,design,bench`,
synthesis and the layout through global placement, the equivalence proofs,
`signoff run --early` on the placed design and the floorplan check.
