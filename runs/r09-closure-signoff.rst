r09: whole sign-off of the closure from a clean checkout
========================================================

A fresh clone of commit e194efa was rebuilt by
``make signoff SIGNOFF="signoff run -j 4 --record"`` from an empty build
folder. It holds the locked outline goal (``die_area_um2`` from 27,900 to
27,930 um2), the scan chains walked by clock leaf with the scan input
buffers (r08), the second bench with the gate checks, the proof of the final
netlist (``make equiv-final``) and the four-state check of the final netlist
(``make check-x-netlist``). The RTL is that of f5b1584. The run took
42 minutes on the machine's 15 cores, beside two DRC runs of r10, and ended
with exit status 0.

Sign-off's verdict::

    SIGNOFF PASS rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Excerpts of the reports::

    PASS  goals        5 of 5 items passed, 0 s
    PASS  slack        36 of 36 items passed, 602 s
    PASS  faults       7 of 7 items passed, 390 s
    PASS  mutants      2 of 2 items passed, 1724 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release
            note: survivor 19 (all): rtl/rast_stall.v:16: u_config_sync.u_req_sync.rst stuck at 0 as the condition of 'if (rst) begin', in the logic of u_stall.stall_be
    PASS  rtl          7 of 7 items passed, 845 s
            note: not a full proof: 939 of 35985 compare points rest on 20000 random cycles (u_coverage.partial[50], ...)
    PASS  drc          3 of 3 items passed, 1662 s
            note: the deck ran on 59 of the die's 294 windows; --seed draws others
            note: 84207 markers lie in 13 rules that stock blocks break too, and are not judged

After the sign-off command, every own check and both proofs passed::

    XCHECK PASS (71 tiles taken)                       RTL, and again on 6_final.v
    design_targets: PASS                               SLVT 8.1% (5,090 of 62,570 cells)
    clock_metrics: PASS at slow                        clk insertion 273.9 ps, skew 63.1 ps
    clock_metrics: PASS at fast                        clk insertion 160.4 ps, skew 40.1 ps
    scan_shift: PASS (16 chains, 11423 flops)
    Verdict: EQUIVALENT (exit 0) ... mode replace ...  build/synth/rast.v against the RTL
    Verdict: EQUIVALENT (exit 0) ... mode strict, register by register ...  6_final.v against build/synth/rast.v

The sign-off check ``rtl`` still leaves 939 compare points of the coverage
array to random cycles. The hand-off netlist is nevertheless proved: the
synthesized netlist against the RTL by the equivalence checker, and
``6_final.v`` against the synthesized netlist register by register, both
with ``scan_en`` held at 0.

Figures against r06
-------------------

The layout is that of r08: the final DEF is byte for byte the one built in
the working tree at fba5da7 (sha256 34cb990c...). The GDS differs only in
the dates that it records.

=========================================  ==========  ==========
Figure                                     r06         r09
=========================================  ==========  ==========
setup slack, SS (ps)                       +23.1       +39.1
hold slack, FF (ps)                        +6.4        +7.5
hold slack, SS (ps)                        +19.7       +23.5
clock latency / skew, sign-off (ps)        256 / 27    253 / 29
clk insertion / skew, own check, SS (ps)   275 / 66    274 / 63
clk insertion / skew, own check, FF (ps)   162 / 42    160 / 40
port skew (ps)                             9           14
cell area (um2)                            10,060      9,858
utilization, placed (sign-off)             57.6%       56.9%
SLVT share                                 4.5%        8.1%
power, workload at TT (mW)                 30.24       30.18
power in the macros (mW)                   23.8        23.8
static IR drop                             0.18%       0.34% (2.35 mV)
routed wire length (um)                    437,937     432,658
router violations                          0           0
mutants, all / control                     27 / 20     29 / 20 (27 / 20 by the main bench)
=========================================  ==========  ==========

The static drop rose from 1.24 to 2.35 mV (VDD) and from 1.20 to 2.23 mV
(VSS). It is still a seventh of the specification's 2.5%. We ran sign-off's
``ir`` check alone on the layout of r06 to compare the maps. There the
worst point lay in the front end, at (107.3, 94.2) um. Here it lies on both
rails at ``clkbuf_leaf_21_clk``, a BUFx12 leaf of the clock tree that the
tree builder put at the west end of a row segment at (186.4, 60.2) um, just
east of the output queue's high-bank macro and its 5.4 um halo. The core's
M5 straps stop short of the macro there, so that row end is fed from the
east along its rails. The figures
written to ``runs/signoff.csv`` are those of this run.
