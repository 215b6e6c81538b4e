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

**Release 1.0.** A clean checkout of commit 4955444 was rebuilt to GDS by
`make signoff`, judged `SIGNOFF PASS` by the installed `signoff` command with
every own check and both equivalence proofs passed, then passed
`signoff run --release`, and `make views` built the hand-off views and passed
their check (run r12). Commits after 4955444 change only the documents and
`runs/`. The same two commands, `make signoff` and then `make views-1.0`,
rebuild the release from a clean checkout. Nothing stands in `signoff/pending`, the
project's one list of open items (sign-off refuses a second list in
`tb/pending`).

## Targets and results

Figures from the release run r12 (clean checkout of 4955444), whose layout
is byte for byte that of r09 (clean checkout of e194efa) and of the first
release run r11 (90afaf1), on the RTL of f5b1584. Each run is recorded in `runs/`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, 1.0 GHz, 5% OCV, 30 ps uncertainty | slack 0 or more | +39.1 ps (estimate on SRAM paths) | r12, 4955444 |
| Hold at FF, 8 ps uncertainty | slack 0 or more | +7.5 ps (estimate on SRAM paths) | r12, 4955444 |
| Insertion delay, `clk`, every sink with the macro clock pins | 350 ps or less | 274 ps (SS), 160 ps (FF) | r12, 4955444, own check |
| Skew, `clk`, every sink with the macro clock pins | 80 ps or less | 63 ps (SS), 40 ps (FF) | r12, 4955444, own check |
| Clock latency / skew as sign-off reads them (registers) | | 253 / 29 ps (SS) | r12, 4955444 |
| Port budgets | 450 / 500 ps, APB 4 ns | met (port skew 14 ps) | r12, 4955444 |
| Starting utilization | 54% | 54.0% at the floorplan, 56.9% placed | r12, 4955444 |
| Outline | fixed at RTL freeze, 27,900 to 27,930 um2 | 203.526 x 137.160 um, 27,915.6 um2, ratio 1.484 | r12, 4955444 |
| SLVT share | 32% of cells or less | 8.1% | r12, 4955444, own check |
| Static IR drop | 2.5% per rail | 0.34%, 2.35 mV (estimate) | r12, 4955444 |
| Power, workload activity at TT | | 30.2 mW, 23.8 mW in the macros (estimate) | r12, 4955444 |
| Latency, unsplit triangle | 42 cycles or less | 33 | bench `workload`, r12, 4955444 |
| Tile rate | 64 / 8 = 8 cycles per tile | 8.000 | bench `workload`, r12, 4955444 |
| Setup rate | 3 cycles per triangle | 3.000 | bench `workload`, r12, 4955444 |
| DRC, LVS | clean | 0 markers beyond the stock set in 216 of 294 windows, LVS clean | r12, 4955444; r10 |
| Scan shift, 16 chains | no break, lengths within one flop per clock | 16 chains, 11,423 flops, 0 mismatches | r12, 4955444, own check |
| Four-state check, RTL and final netlist | no control output unknown after reset | none unknown | r12, 4955444, own check |
| Hand-off netlist | proved equal to the RTL | RTL to synthesized, synthesized to final, both proved | r12, 4955444 |
| Coverage, lines and branches | 90% | 100% / 100% | r12, 4955444 |
| Mutants, all / control | 26 of 30 / 14 of 20 | 27 of 30 / 20 of 20 by the testbench, 29 of 30 with the gate checks | r12, 4955444 |
| Hand-off views | built and checked | GDS, LEF, Liberty SS and FF, netlist, SPEF, SDC, STIL; model within 0.85 ps of the block | r12, 4955444 |

## Closed and open

Closed in this release: the outline as a locked limit; the scan chains
walked by clock leaf after the tree, which took the hold buffers from 6,577
to 3,556 and those on scan links from 4,416 to 296 (r08); timing by path
class and the cell inventory of the signed-off layout (r07); the proof of
the final netlist against the synthesized one; the four-state check of the
final netlist; tests for two of the three surviving mutants; DRC on eight more
draws of windows (r10); the hand-off views with their check.

Open, each written down in its record:

- One mutant survives (the reset of the back-end stall register), which is
  equivalent at every port, register and gated clock; the specification's
  verification section gives the tests tried. Two more are caught only by
  the second bench, which does not count at a release.
- DRC has judged 216 of the die's 294 windows (r09, r10). The other 78 were
  not judged, and the 82,000 to 88,000 markers of each draw in rules that
  stock blocks also break are not judged.
- LVS traces metal and vias to the cell pins only, as the kit has no LVS
  deck.
- Timing through the SRAM macros rests on typical-only views with a 10%
  derate, and power and IR drop on the macros' stated power. The static drop
  is fed over every M9 pin shape, as no bump map is given. These figures are
  estimates. The worst point of the static drop (2.35 mV) sits at a clock
  leaf buffer beside the output queue's macro halo (r09).
- Sign-off's own RTL check leaves 939 of 35,985 compare points to random
  cycles; the project's proofs cover the netlist in full.
- The netlist four-state check runs without delays and watches only the
  four control outputs.
- The timing models of release 1.0 carry no arcs on `scan_en`, and those of
  release 1.1 do. Both drop the `-to` and `-through` exceptions; the
  integration notes say how to time the block instead.
- About 2,300 hold buffers pad functional paths that would meet hold without
  them (r07); they were kept.

**RTL freeze** holds from commit f5b1584. An RTL change needs a reason from a
report, a review or a failing test, written in its commit and in `runs/`. No
RTL file has changed since.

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
    make views           # hand-off views of release 1.1 in build/views (GDS, LEF, Liberty, netlist, SPEF, SDC, scan chains) from the ECO's final database, then their check
    make views-1.0       # the same for release 1.0, from the release layout, in build/views-1.0
    make report-paths    # worst slack by path class and the cell inventory of the final layout, in build/paths
    make signoff         # everything from a clean checkout, then the whole sign-off and the own checks
    make ci              # the test command that CI runs

`make ci` runs `signoff run signoff/rast.toml --only lock,design,bench,coverage,mutants`,
synthesis and the layout through global placement, the equivalence proofs,
`signoff run --early` on the placed design and the floorplan check.

After the sign-off command, `make signoff` runs the own checks and proves the
final netlist equal to the synthesized one (`make equiv-final`) and the
synthesized one equal to the RTL (`make equiv`). Among the own checks,
`make check-x-netlist` runs the four-state simulation of `make check-x` on
the final netlist with the kit's cell models. `tools/README.rst` says which
tool runs each step.
