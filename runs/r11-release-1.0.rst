r11: first release run of 1.0
=============================

This run released commit 90afaf1. A later commit changed
``scripts/drc_windows.py``, which reads DRC reports for r10 and takes no
part in the build, so the release was run again on that commit (r12) to
keep the rule that only documents and ``runs/`` change after a release
commit. The figures below hold for both.

A fresh clone of the release commit 90afaf1 was built in an empty build
folder by three steps in a row, on the machine's 15 cores. CI and two DRC
runs of r10 ran beside the first 11 minutes of ``make signoff``.

=============================================  ========  ===========
Step                                           Exit      Time
=============================================  ========  ===========
``make signoff``                               0         2,323 s
``signoff run signoff/rast.toml --release``    0         1,855 s
``make views``                                 0         157 s
=============================================  ========  ===========

``make signoff`` covers synthesis, the layout to GDS, the whole sign-off
(about 1,930 s of it by the sign-off command's own timers), the own checks
and both proofs. The
release run had its own ``--out`` (``build/signoff-release``).

Verdicts
--------

``make signoff``::

    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    XCHECK PASS (71 tiles taken)                       RTL, and again on 6_final.v
    design_targets: PASS
    clock_metrics: PASS at slow
    clock_metrics: PASS at fast
    scan_shift: PASS (16 chains, 11423 flops)
    Verdict: EQUIVALENT (exit 0) ... mode replace ...  build/synth/rast.v against the RTL
    Verdict: EQUIVALENT (exit 0) ... mode strict, register by register ...  6_final.v against build/synth/rast.v

``signoff run --release``::

    PASS  mutants      2 of 2 items passed, 1538 s
            note: survivor 13 (all): rtl/rast_config_sync.v:76: ... in the logic of u_config_sync.pending
            note: survivor 17 (all): rtl/rast_clock_gate.v:9: ... inverted at pin SE of u_input_queue.g_memory[1].u_regfile.u_read_gate.u_icg
            note: survivor 19 (all): rtl/rast_stall.v:16: ... in the logic of u_stall.stall_be
    PASS  faults       7 of 7 items passed, 307 s
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF PASS rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels

At a release the mutation check counts the main testbench alone (27 of 30,
20 of 20 in control logic), so the two mutants that only the second bench
catches are listed again beside the one that no bench catches.

``make views``::

    views: ss interpolation bound 3.83 ps against a tolerance of 5.0 ps
    views: ff interpolation bound 2.07 ps against a tolerance of 5.0 ps
    views: 16 scan chains described
    views: PASS

The largest difference between a model's port figure and the block's own
was 0.85 ps (``scan_out[9]``, late, at SS).

Figures against r09
-------------------

The final DEF and the final netlist are byte for byte those of r09
(sha256 34cb990c... and 8bd30c95...), and every figure that sign-off wrote
and the own checks printed is the same:

=========================================  ==========  ==========
Figure                                     r09         r11
=========================================  ==========  ==========
setup slack, SS (ps)                       +39.1       +39.1
hold slack, FF (ps)                        +7.5        +7.5
clk insertion / skew, own check, SS (ps)   274 / 63    274 / 63
clk insertion / skew, own check, FF (ps)   160 / 40    160 / 40
cell area (um2)                            9,858.5     9,858.5
SLVT share                                 8.1%        8.1%
power, workload at TT (mW)                 30.18       30.18
routed wire length (um)                    432,658     432,658
DRC markers beyond the stock set           0           0
latency / cycles per tile / per triangle   33 / 8 / 3  33 / 8 / 3
=========================================  ==========  ==========

``make signoff`` took 2,323 s against 2,529 s for r09, which ran beside two
DRC runs for most of its length. The views, built here for the first time from a clean checkout
after the sign-off, took 157 s because the sign-off's parasitics were
already there.

Not checked
-----------

- The STIL scan description was not read back by a STIL tool.
- The views were not timed in a chip-level design.
