r06: whole sign-off of the final commit from a clean checkout
==============================================================

A fresh clone of commit 4d8895c (RTL of f5b1584; the testbench of f4c61cc
with the setup queue's level test) was rebuilt by ``make signoff`` with
``--record`` from an empty build folder. It took 41 minutes, beside the
release run below, and ended with exit status 0.

Sign-off's verdict::

    SIGNOFF PASS rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Excerpts of the reports::

    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed        (lines 100%, branches 100%)
    PASS  mutants      2 of 2 items passed        (27 of 30 caught, 20 of 20 in control logic)
            note: survivor 13 (all): rtl/rast_config_sync.v:76: u_config_sync.u_req_sync.rst stuck at 0 ...
            note: survivor 17 (all): rtl/rast_clock_gate.v:9: ... inverted at pin SE of u_input_queue.g_memory[1].u_regfile.u_read_gate.u_icg
            note: survivor 19 (all): rtl/rast_stall.v:16: ... in the logic of u_stall.stall_be
    PASS  faults       5 of 5 items passed

The layout, and with it every layout figure (setup +23.1 ps at SS, hold
+6.4 ps at FF, static drop 0.18%, 0 router violations, 0 DRC markers beyond
the stock set), equals r05's, and the figures written to
``runs/signoff.csv`` are unchanged. The own checks passed as in r05: X check,
design targets (SLVT 4.5%), clock metrics at SS (275.4 ps insertion, 65.8 ps
skew) and FF (162.3 ps, 42.4 ps), and the shift through all 16 chains.

Release bars
------------

``signoff run signoff/rast.toml --release`` on the build of r05 (commit
848720e), and again on the build of r06 (commit 4d8895c), ended in
SIGNOFF PASS, with the record compared; each gave::

    PASS  record       20 of 20 items passed
    SIGNOFF PASS rast: 30 passed; not applicable: frozen, antenna, rebuilt, levels
